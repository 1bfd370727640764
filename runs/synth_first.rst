First synthesis of the full block
=================================

We synthesized ``mcp`` with ``make synth`` for ENGINES of 1, 2 and 3, at SS with LVT cells (Yosys 0.69, read_slang,
ABC mapped against 1 ns). The RTL was the working tree while the units were still being written, so the figures size
the block but are not final. The design file listed no ``rtl/mcp.sv`` at the time, so the RTL list was given to make on
the command line (``RTL_FILES``), the design file's list with ``rtl/mcp.sv`` added. ENGINES = 2 went to
``build/mcp/synth``, the others to ``build/flow1/engines1`` and ``engines3``. Once the design file listed the top, two
plain ``make synth`` runs of later RTL gave 113,153 and 107,387 cells for ENGINES = 2.

Results
-------

.. list-table::
   :header-rows: 1

   * - ENGINES
     - cells
     - without buffers and ties
     - flops
     - clock gates
     - macros
     - area (um2, macros included)
     - run time
   * - 1
     - 88,755
     - 80,991
     - 14,224
     - 137
     - 12
     - 17,002
     - 2 min 39 s
   * - 2
     - 111,308
     - 101,879
     - 16,015
     - 140
     - 13
     - 21,164
     - 3 min 48 s
   * - 3
     - 136,124
     - 124,775
     - 17,805
     - 143
     - 14
     - 25,484
     - 11 min 38 s

The three runs shared the machine, so the run times are long for ENGINES = 3. Each engine adds about 22,600 cells and 1,510 flops. With ENGINES = 2 the standard cells take about 14,050 um2 beside
7,114 um2 of macros, against the 6,000 um2 of the plan, so the core at 53% grows to about 40,000 um2. Every flop is
DFFHQNx1, so each one that drives a true output needs an inverter (5,651 INVx1 cells). The largest kinds at
ENGINES = 2, from ``cells.rpt``::

     16015 4.67E+03   DFFHQNx1_ASAP7_75t_L
     15080 1.32E+03   AO21x1_ASAP7_75t_L
      9331   680.23   BUFx2_ASAP7_75t_L
      8669  884.758   OA21x2_ASAP7_75t_L
      8188  716.286   AND2x2_ASAP7_75t_L
      5644  246.869   INVx1_ASAP7_75t_L

Flops by unit at ENGINES = 2: management port 5,380 (configuration tables and counters), engines 3,026, queue
manager 2,684, tap selection 2,048, deskew 2,017, byte order 810, clock root 26, reset 20.

Problems met
------------

* The queue manager stopped synthesis for more than 25 minutes in FSM extraction. Yosys took ``return_channel`` for a
  state register and enumerated every combination of its 37 control inputs (the arbiter's grants)::

    transition:    5'00000 33773170 ->    5'11111 37'1111100000000000000000000000000000001

  FSM extraction is now off (``synth -nofsm``), which also keeps state registers as written. The unit then took 12 s.
* ABC failed with ``Library with only 2 cell classes cannot be used`` (status B) whenever INVBUF was the first Liberty
  file. SIMPLE is now read first.
* The clk_1g tree starts at ``u_clock_root.u_gate_1g``, a clock gate whose enable is tied high. OpenSTA then disables
  the gate's unconditional CLK to GCLK arc ("Disabled by constant"), so in a plain sta session every clk_1g register
  (1,405 sinks, the eight deskew write clocks among them) has no clock and 1,740 endpoints are unconstrained. The
  early sign-off run times them.

Checks
------

``signoff run signoff/mcp.toml --early build/mcp/synth/mcp.v`` on a copy of the tree with this netlist::

    PASS  exceptions   3 of 3 items passed, 149 s
    PASS  constrained  19 of 19 items passed, 149 s
    PASS  sdc          21 of 21 items passed, 151 s
    figures: timed_endpoints=34114 exceptions=6 excepted_endpoints=0

Not run: slack at synthesis (no wire model), equivalence, gate simulation and the SLVT share, which needs the placed
and repaired netlist (synthesis uses LVT alone, apart from the two SLVT cells of the root mux).
