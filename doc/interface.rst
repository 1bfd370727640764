=======================
mcp ports and registers
=======================

The block ``mcp`` takes the overhead taps of one OTUCn framer and one FlexO framer, extracts up to 32 management
channels from them and delivers their HDLC frames on a 64-bit management egress. Configuration commands arrive on a
64-bit management ingress and are answered on the same egress. This document gives what is seen at the ports and in
the registers. How the block works inside is in the specification.

Bits are numbered from 0 (the LSB). In every byte lane, byte ``b`` of a bus is bits ``8b+7:8b``. A transfer on a
valid/ready port happens at a rising edge of its clock at which valid and ready are both high.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 46 10

   * - port
     - width
     - dir
     - clock
     - meaning
     - reset value
   * - ``clk_1g``
     - 1
     - in
     -
     - 1.000 GHz functional clock from the chip clock controller
     -
   * - ``scan_clk``
     - 1
     - in
     -
     - 100 MHz scan shift clock
     -
   * - ``rst_n``
     - 1
     - in
     - clk_1g
     - block reset, active low, synchronous
     -
   * - ``div_sync``
     - 1
     - in
     - clk_1g
     - single-cycle pulse that sets the divider phase
     -
   * - ``scan_mode``
     - 1
     - in
     - scan_clk
     - 1 selects scan_clk at the clock root and opens the divider gates
     -
   * - ``scan_en``
     - 1
     - in
     - scan_clk
     - scan shift enable
     -
   * - ``scan_in``
     - 16
     - in
     - scan_clk
     - chain inputs
     -
   * - ``scan_out``
     - 16
     - out
     - scan_clk
     - chain outputs, tied low in the RTL and driven by the last flop of each chain after scan insertion
     - undefined
   * - ``otu_tap_data``
     - 1024
     - in
     - clk_1g
     - slice ``k`` in bits ``128k+127:128k``, byte ``b`` of slice ``k`` in bits ``128k+8b+7:128k+8b``
     -
   * - ``otu_tap_valid``
     - 8
     - in
     - clk_1g
     - bit ``k``: slice ``k`` carries a beat this cycle
     -
   * - ``otu_tap_row``
     - 16
     - in
     - clk_1g
     - bits ``2k+1:2k``: overhead row of slice ``k`` (rows 1 to 4 coded 0 to 3)
     -
   * - ``otu_tap_slice``
     - 24
     - in
     - clk_1g
     - bits ``3k+2:3k``: slice tag sent by the framer for slice ``k``
     -
   * - ``otu_tap_mfm``
     - 8
     - in
     - clk_1g
     - bit ``k``: this beat of slice ``k`` carries the multiframe marker
     -
   * - ``flexo_tap_data``
     - 256
     - in
     - clk_1g
     - instance ``k`` in bits ``32k+31:32k``, byte ``b`` of instance ``k`` in bits ``32k+8b+7:32k+8b``
     -
   * - ``flexo_tap_valid``
     - 8
     - in
     - clk_1g
     - bit ``k``: instance ``k`` carries a beat this cycle
     -
   * - ``flexo_tap_frame``
     - 24
     - in
     - clk_1g
     - bits ``3k+2:3k``: frame number of the beat within the 8-frame overhead multiframe
     -
   * - ``flexo_tap_mfm``
     - 8
     - in
     - clk_1g
     - bit ``k``: this beat of instance ``k`` carries the multiframe marker
     -
   * - ``mgmt_in_data``
     - 64
     - in
     - clk_d4
     - command word
     -
   * - ``mgmt_in_valid``
     - 1
     - in
     - clk_d4
     - command word valid
     -
   * - ``mgmt_in_ready``
     - 1
     - out
     - clk_d4
     - block takes a command at this edge (from a flop)
     - 0
   * - ``mgmt_out_data``
     - 64
     - out
     - clk_d4
     - egress word, byte 0 in bits 7:0, unused bytes zero
     - 0
   * - ``mgmt_out_valid``
     - 1
     - out
     - clk_d4
     - egress word valid
     - 0
   * - ``mgmt_out_ready``
     - 1
     - in
     - clk_d4
     - neighbour takes the egress word at this edge
     -
   * - ``mgmt_out_channel``
     - 6
     - out
     - clk_d4
     - channel 0 to 31, or 63 for a response
     - 0
   * - ``mgmt_out_sof``
     - 1
     - out
     - clk_d4
     - first word of a frame
     - 0
   * - ``mgmt_out_eof``
     - 1
     - out
     - clk_d4
     - last word of a frame, ``mgmt_out_status`` is valid
     - 0
   * - ``mgmt_out_bytes``
     - 3
     - out
     - clk_d4
     - number of valid bytes minus one (bytes 0 to n-1 are valid)
     - 0
   * - ``mgmt_out_status``
     - 3
     - out
     - clk_d4
     - frame status on the eof word, 0 on other words
     - 0

All ``mgmt_*`` outputs leave from flops clocked by clk_d4. The management port is timed against the neighbour's
divide-by-4 clock, which equals clk_d4 only after a div_sync (section Resets and phase). ``mgmt_in_ready`` and
``mgmt_out_valid`` are low from the first clk_d4 edge after ``R+1`` until the port is enabled again. The other outputs
take their reset values while the clk_d4 domain is in reset (section rst_n) and keep them until a word is loaded.

Tap formats
-----------

Both taps are sampled at every clk_1g edge and have no back pressure. Each slice or instance has its own valid bit, so
the slices and instances of one framer can be skewed against each other. The block aligns them on the marker.

OTUCn beat
~~~~~~~~~~

A beat of slice ``k`` is one overhead row of that 100G slice: the 16 overhead bytes of the row, column 1 in byte 0 and
column 16 in byte 15. The row tag gives the row. The marker bit is set on the row 1 beat of the frame that starts a
multiframe, on every slice. GCC0 is row 1, bytes 10 and 11. GCC1 is row 4, bytes 0 and 1, and GCC2 row 4, bytes 2
and 3. The slice tag is not used by the data path. The last tag of each slice can be read in ``SLICE_TAGS``.

FlexO beat
~~~~~~~~~~

A beat of instance ``k`` carries the four management bytes of one FlexO frame, in transmission order from byte 0.
The frame tag gives the frame's position (0 to 7) in the overhead multiframe, and the marker bit is set on the beat of
frame 0.

Bit order
~~~~~~~~~

Bit 0 of each tap byte is the first bit of the HDLC bit stream, and bytes follow each other in the channel's byte order
(specification, section Byte ordering). Egress bytes keep the received order: byte 0 of the first egress word of a
frame is the first byte after the opening flag, and the FCS bytes are the last bytes of the frame.

Tap rate rule
~~~~~~~~~~~~~

The framers must keep two beats of one framer on one slice or instance at least 4 clk_1g cycles apart. Real framers
send a beat about every 290 clk_1g cycles on a slice (OTUCn) and far less often on an instance (FlexO), and the
derivation is in the specification, section Tap rate. Under this rule each instance's holding queue holds at most one
waiting beat, and its two entries leave one in reserve. A beat that finds the holding queue full, or whose deskew
queue is full, is dropped and counted in ``OVERRUNS`` of its framer and instance. When an OTUCn and a FlexO beat
arrive together on an instance whose holding queue has one free entry, the OTUCn beat is kept and the FlexO beat is
the one dropped. An overrun flushes every deskew queue of the framer, its alignment restarts, and every open frame of
a channel of that framer ends with status 4.

Alignment
~~~~~~~~~

A framer is aligned (``STATUS`` bit 1 or 2) when every instance in its enable mask has a marker beat at the head of
its deskew queue, and it aligns on the first multiframe that every enabled instance has whole. A hunt starts at every
clear of the deskew queues, at an overrun, at a change of the framer's enables or write mask, and at an alignment
loss. While it hunts, the block discards the beats in front of each instance's marker and sorts the beats into
windows, one for each multiframe. The first marker that the framer writes in the hunt opens a window. The window ends
at the clk_1g edge at which an enabled instance sends its 16th beat (OTUCn) or 4th beat (FlexO) since that marker, and
every beat of the tap counts, written or not. Every beat of that edge, on any instance, and every later beat belongs
to the next window, which the next marker written from that edge on opens. A waiting marker of a window before the
latest window that the hunt has reached on any instance is stale and is discarded too. The framer therefore aligns
when every enabled instance waits at a marker of the same window.

The windows follow the multiframes as long as every enabled instance sends its marker of a multiframe before that
multiframe's window ends, and the window ends no later than the next multiframe's first marker. Instances that
stay fewer than 16 (OTUCn) or 4 (FlexO) beats apart, counting every beat whether written or not, keep both when an
OTUCn multiframe is at least 16 beats longer than that skew. Beats that are never sent keep them as long as one
enabled instance still sends 16 (OTUCn) or 4 (FlexO) beats of each multiframe by the next multiframe's first marker.
Real framers keep both by far.

While aligned, one beat of every enabled instance is read together as a row, and the marker bits and beat counts of
the row must agree. The beat count counts every beat that reaches an instance's deskew writer, dropped beats included,
so a beat dropped on one instance shows as a mismatch. A beat that the framer never sends reaches no writer and is
seen only at the next marker, whose row mismatches. The framer realigns on the marker after it. A mismatch adds to
``ALIGN_LOSS``, the failed row is consumed without giving bytes, and every open frame of the framer ends with status 4.
The framer then empties its deskew queues, as at an overrun, and hunts again from the beats written after that. A
lost marker therefore realigns the framer at the next multiframe.

Management ingress
------------------

A command is one 64-bit word.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 63:60
     - opcode: 1 write, 2 read, any other value is answered with the error bit
   * - 59:52
     - tag, returned in the response
   * - 51:48
     - reserved, ignored
   * - 47:32
     - register address (one address a 32-bit register)
   * - 31:0
     - write data (ignored for a read)

``mgmt_in_ready`` is a flop. It is high in the cycle after each clk_d4 edge that leaves at least two entries of the
command queue (4 entries) free, while the phase is set (``STATUS.phase_set``). A command is executed in arrival order,
one a clk_d4 cycle, at the first edge at which the response queue (2 entries) has room. A command executes at an edge
only when fewer than two responses were queued before that edge. A write takes effect at its execution edge. Commands
that arrive while responses wait are queued and never lost, because ready falls before the queue is full.

Management egress
-----------------

Frame words
~~~~~~~~~~~

A frame is sent as one or more words on its channel, the first with ``mgmt_out_sof`` and the last with
``mgmt_out_eof`` (a one-word frame has both). A word carries 1 to 8 bytes. Words of different channels are interleaved
word by word, so a frame's words are in order within its channel but not contiguous on the egress. A word that is
offered stays on the outputs, unchanged, until it is taken. The only exception is a phase move or ``rst_n``, where
``mgmt_out_valid`` falls without a transfer (section Resets and phase). The word is offered again, unchanged, once the
phase is set, except after ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - status
     - name
     - meaning (on the eof word)
   * - 0
     - good
     - FCS correct
   * - 1
     - FCS error
     - FCS wrong, or the content between the flags is not a whole number of bytes (the bits after the last whole
       byte are not delivered)
   * - 2
     - abort
     - seven or more consecutive ones inside the frame. The frame carries the whole bytes received before the run of
       ones
   * - 3
     - length
     - shorter than 6 bytes, or longer than ``MAX_LENGTH`` (the frame is cut at ``MAX_LENGTH`` bytes), also when the
       content is not whole bytes
   * - 4
     - overrun
     - input of the channel was lost (deskew overrun, alignment loss or restart, channel disabled)
   * - 5
     - buffer full
     - the frame buffer had no free page, the frame is cut after its last stored word
   * - 6
     - reset
     - the frame was started on the egress and then ended by a frame soft reset
   * - 7
     - response
     - response word (channel 63)

A status 6 word carries one byte of value 0. The FCS bytes are always delivered, whatever the status.

Response words
~~~~~~~~~~~~~~

Every command gets exactly one response word on channel 63 with sof and eof set, 8 bytes (``mgmt_out_bytes`` = 7) and
status 7. Responses leave in command order.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 63:60
     - opcode of the command
   * - 59:52
     - tag of the command
   * - 51
     - error: unknown opcode, unknown address, or write to a read-only register (the write has no effect)
   * - 50:48
     - zero
   * - 47:32
     - register address of the command
   * - 31:0
     - read data, or the write data of the command (zero when the error bit is set on a read or for an unknown
       opcode)

Egress arbitration
~~~~~~~~~~~~~~~~~~

When the output flops are free (empty, or their word is taken at this edge) and both a response and a frame word wait,
they take turns: the word class that was not loaded last goes first. A response therefore waits behind at most one
frame word and a frame word behind at most one response. The order among frame words is given by the egress
scheduler (specification, section Queue manager).

Register map
------------

Registers are 32 bits wide. Bits not listed read as zero and ignore writes. Every register lives in clk_d4 in the
management port and is reset only by ``rst_n``. A write executed at clk_d4 edge ``X`` changes the register at ``X``.
Logic in clk_d4 uses the new value from the next clk_d4 edge, logic in clk_d2 from the first clk_d2 edge after ``X``,
and logic in clk_1g from the first clk_1g edge after ``X``. Exceptions are noted in the tables. ``STATUS`` and
``SLICE_TAGS`` return the values registered at the clk_d4 edge before the read's execution edge.

Access types: RW read and write, RO read only, RC read, and a write of any value clears it.

Identification, control and status
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 15 8 30 10 28

   * - address
     - name
     - access
     - fields
     - reset
     - used in
   * - 0x0000
     - ``ID``
     - RO
     - [31:8] 0x4D4350, [7:4] ENGINES, [3:0] revision 1
     - 0x4D435021
     - (with ENGINES = 2)
   * - 0x0001
     - ``CONTROL``
     - RW
     - [0] ingress soft reset, [1] alignment soft reset, [2] frame soft reset, [4] OTUCn enable, [5] FlexO enable
     - 0
     - soft resets: section Resets. Enables: clk_1g
   * - 0x0002
     - ``STATUS``
     - RO
     - [0] phase_set, [1] OTUCn aligned, [2] FlexO aligned, [3] frame sweep done
     - 0
     - read only
   * - 0x0003
     - ``MAX_LENGTH``
     - RW
     - [15:0] longest frame in bytes, FCS included (values below 8 act as 8). A frame that already holds more bytes
       than a lowered value ends with status 3 and the bytes it has, at its next engine word that brings it bytes
     - 2048
     - clk_d4
   * - 0x0004
     - ``OTU_WRITE``
     - RW
     - [3:0] row write mask (bit r: row r+1), [15:8] slice enable mask
     - 0x0000FF09
     - clk_1g (mask), clk_d2 (slice enables for alignment)
   * - 0x0005
     - ``FLEXO_WRITE``
     - RW
     - [7:0] frame write mask (bit f: frame f), [15:8] instance enable mask
     - 0x0000FFFF
     - clk_1g, clk_d2
   * - 0x0008
     - ``CYCLES``
     - RO
     - [31:0] clk_d4 cycles since the release of ``rst_n``, wraps
     - 0
     - clk_d4
   * - 0x0009
     - ``SLICE_TAGS``
     - RO
     - [3k+2:3k] ``otu_tap_slice`` tag of the last valid beat on slice ``k``, written or not
     - 0
     - clk_1g, cleared by the ingress reset

``CYCLES`` counts from 0 at the clk_d4 edge that releases the clk_d4 reset and adds one at every clk_d4 edge. A read
returns the value before the increment of its execution edge. Two reads sent ``N`` commands apart, back to back with
``mgmt_out_ready`` held high and no frame traffic, return values ``N`` apart, which the testbench uses to check the
divider.

A beat is written into the deskew queue when its row (OTUCn) or frame number (FlexO) is in the write mask, or when it
carries the marker. A slice or instance that is not in the enable mask takes no part in alignment and its slots give
no bytes. A framer whose enable mask is empty is never aligned and gives no bytes. Changing ``OTU_WRITE``,
``FLEXO_WRITE`` or a framer enable bit, by a write executed at clk_d4 edge ``X``, flushes that framer's deskew queues
at the clk_d2 edge ``X+6`` and restarts its alignment with the beat sampled at ``X+1``. While the framer is aligned,
this is an alignment loss and is allowed, also when every enabled instance is at the same beat. A write that leaves
the value unchanged has no effect.

Selection slots
~~~~~~~~~~~~~~~

Address ``0x0100 + 32f + 4i + s`` holds slot ``s`` (0 to 3) of instance ``i`` (0 to 7) of framer ``f`` (0 OTUCn,
1 FlexO), RW. Reset value 0 (slot off). Used in clk_1g (selection) and clk_d2 (byte order).

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - 4:0
     - channel
     - channel that receives the slot's byte
   * - 7
     - enable
     - slot in use
   * - 11:8
     - byte index
     - byte of the beat (OTUCn 0 to 15, FlexO 0 to 3; FlexO uses bits 9:8)
   * - 14:12
     - tag
     - OTUCn row code (0 to 3) or FlexO frame number (0 to 7)
   * - 15
     - any tag
     - take the byte from every written beat, whatever its tag

A slot takes byte ``byte index`` of every written beat whose tag equals ``tag`` (or of every written beat with
``any tag``). A channel belongs to the framer of its enabled slots. A channel with enabled slots of both framers is a
configuration error, and its data is undefined. A slot change takes effect on the first beat at the input registers
after the write (clk_1g) and on the first row read after the write (clk_d2). Bytes of a frame in flight then come from
the new slots, and that frame will normally end with status 1. Other channels are not affected.

Channels
~~~~~~~~

Address ``0x0200 + c`` holds channel ``c`` (0 to 31), RW. Reset value 0. Used in clk_d2 (byte order).

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - 0
     - enable
     - channel in use
   * - 1
     - fcs32
     - 1 FCS-32, 0 FCS-16
   * - 5:4
     - engine
     - delineation engine, 0 to ENGINES-1 (a larger value acts as engine 0)

A write that leaves ``enable`` at 1 on an enabled channel does not change ``fcs32`` or ``engine``. Software must
disable the channel, then write the new values. When ``enable`` goes from 1 to 0, the byte order sends the channel one
lost word on its old engine, so an open frame ends with status 4. The FCS type and the engine go with the bytes of
each row as they were when the row was taken, so no wait is needed between the two writes. A channel enabled on
another engine gets no bytes there until its old engine has passed on all its earlier words, and the rows of every
channel wait until then. The context of a channel is therefore in hunt on every engine except its own while it is
enabled. All of this holds through an alignment soft reset, since the engines keep their frames in it.

Counters
~~~~~~~~

Counters are 16 bits, saturate at 0xFFFF, are RC, and reset only with ``rst_n``. A frame counter counts when the eof
word of the frame is taken on the egress, or when the frame is dropped without any word. A short or aborted frame is
dropped when it had no output record before the engine word in which it ends (specification, section Delineation).
One engine word can drop up to four short and three aborted frames of one channel, and all of them are counted.

Every counting event is registered at the counter bank before it is added, so a count lands on the clk_d4 edge after
the edge that takes the eof word (the counting edge). A read executed at the take edge or at the counting edge returns
the value before the count, and a read one edge later returns the count. A clearing write executed at the counting
edge leaves 0, while one executed at the take edge comes before the count, so the counter then reads 1.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - address
     - name
     - counts
   * - 0x0400 + 8c + 0
     - ``GOOD[c]``
     - frames of channel c with status 0
   * - 0x0400 + 8c + 1
     - ``FCS_ERRORS[c]``
     - status 1
   * - 0x0400 + 8c + 2
     - ``ABORTS[c]``
     - status 2, and aborted frames dropped without any word
   * - 0x0400 + 8c + 3
     - ``LENGTH[c]``
     - status 3, and short frames dropped without any word
   * - 0x0400 + 8c + 4
     - ``LOST[c]``
     - status 4
   * - 0x0400 + 8c + 5
     - ``BUFFER[c]``
     - status 5, and frames dropped because no page was free for their first word
   * - 0x0600 + 8f + i
     - ``OVERRUNS[f][i]``
     - beats of framer f dropped on instance i
   * - 0x0610 + f
     - ``ALIGN_LOSS[f]``
     - alignment losses of framer f (marker or beat count mismatch while aligned)

Addresses not listed are unknown and answered with the error bit. A write to ``ID``, ``STATUS``, ``CYCLES`` or
``SLICE_TAGS`` is answered with the error bit and has no effect. Frames ended with status 6 are not counted.

Resets and phase
----------------

Edges are named after the clk_1g edge that first samples an event, with a number of clk_1g cycles after it.

rst_n
~~~~~

``rst_n`` must be low for at least 32 consecutive clk_1g edges. It must also be sampled high on at least one clk_1g
edge before it falls, or the divider phase stays arbitrary until the first div_sync. Let ``R`` be the first edge that
samples it low:

* At ``R+1`` the port enable (``STATUS.phase_set``) is cleared. At the next clk_d4 edge of the old phase, which is at
  most ``R+5``, ``mgmt_in_ready`` and ``mgmt_out_valid`` fall, and they stay low. A command taken at or after ``R``
  gets no response.
* At ``R+12`` the divider counter is loaded, so that clk_d4 rises at ``R+16`` and every fourth edge after it. clk_d2
  rises at ``R+14``, ``R+16`` and every second edge after it. Before ``R+12`` the divided clocks are unknown in a
  four-state simulation.
* From ``R+16`` every domain is held in reset, and each sees at least two edges in reset before ``R+32``.

Let ``D`` be the first edge that samples ``rst_n`` high. The release edge ``L`` is the first clk_d4 edge at or after
``D+4``. At ``L`` every flop of every domain still takes its reset value. Normal work starts at the next edge of each
domain. ``CYCLES`` is 0 after ``L``.

* Taps: the first beat written is the one sampled at the input registers at ``L+1``.
* The context sweeps write at the first 32 clk_d4 edges after ``L``, and the free-list sweep at the first 30. The
  engines and the queue manager take their first word at the 33rd clk_d4 edge after ``L``, and ``STATUS`` bit 3 is set
  at that edge. These are ``L+4`` to ``L+128``, ``L+4`` to ``L+120`` and ``L+132`` when no clk_d4 cycle is stretched,
  but the div_sync that must follow ``rst_n`` may stretch one. Words that reach the feed queues before then are
  dropped, and every channel starts in hunt.
* The management port stays disabled until a div_sync.

div_sync
~~~~~~~~

A div_sync is required after every ``rst_n``, sampled at or after ``L``. A div_sync sampled before ``L`` is ignored.
Let ``E`` be the clk_1g edge that samples ``div_sync`` high:

* At ``E+1`` the port enable is cleared. ``mgmt_in_ready`` and ``mgmt_out_valid`` fall at the next clk_d4 edge of the
  old phase (at most ``E+5``) and are held low across at least one edge of the neighbour's clock.
* At ``E+12`` the counter pauses for 0 to 3 clk_1g cycles, so that clk_d4 rises at ``E+16`` and every fourth edge after
  it. A divided cycle is stretched by the pause and never shortened.
* At ``E+16`` the port enable is set. From the clk_d4 edge at ``E+20`` ``mgmt_in_ready`` and ``mgmt_out_valid`` may be
  high again, so the first transfer is at ``E+24``.

A div_sync sampled while a phase move is in progress (``E+1`` to ``E+16``) restarts the sequence from its own edge. A
word on the egress during a phase move stays in the output flops and is offered again. No command is lost, because
``mgmt_in_ready`` is low during the move.

Soft resets
~~~~~~~~~~~

The three soft reset bits of ``CONTROL`` are levels. A write executed at clk_d4 edge ``X`` that sets a bit puts its
domain into reset from the clk_d4 edge ``X+8`` (two clk_d4 cycles later) on, in all three clocks at that same edge. A
write that clears it releases the domain at the clk_d4 edge ``L = X+8`` counted from that write's execution edge. The
configuration registers, the counters, the command path and the response path reset only with ``rst_n``, so
``mgmt_in_ready`` is not affected by a soft reset. Every overrun and alignment loss before the edge at which an
ingress or alignment soft reset acts is counted. The reset is asserted at ``X+8``, so the domain's flops take their
reset values at their next edge, and ``STATUS`` bit 3 reads 0 from a read executed at ``X+20``.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - soft reset
     - what it clears, alone
     - first access after release
   * - ingress (clk_1g)
     - tap input and selection registers, holding queues, and both pointers of every deskew queue. Beats are dropped
       while it is set. Both framers restart alignment and every open frame ends with status 4.
     - the beat sampled at the input registers at ``L+1``
   * - alignment (clk_d2)
     - deskew read side, aligners, byte order (except its record of each channel's enable and engine), and both
       pointers of every deskew and feed queue. Beats are dropped while it is set. After release the byte order sends a
       lost word to every enabled channel, and then to every channel disabled before the release whose old engine
       has not been empty since the disable, on that engine, so open frames end with status 4.
     - the beat sampled at ``L+1``
   * - frame (clk_d4)
     - feed queues (both pointers), engines, queue manager and its frame buffer state, and the frame words waiting in
       the management port. The word in the output flops stays until taken. Every frame that was started on the egress
       and not ended is ended by one word with status 6. A frame counts as started when its sof word was loaded into
       the output flops at or before the clk_d4 edge ``X+8``. Stored words that had not left are dropped without a
       count.
     - engines and queue manager take their first word at ``L+132`` after the sweep. Commands are taken
       throughout.

When the frame reset acts at the same edge as an ingress or alignment reset, or earlier, the frames started on the
egress end with status 6.

The two sides of a two-clock queue enter and leave reset at the same clk_d4 edge. Its write side drops input until
the read side has left reset and ended its sweep. No transfer is accepted while the logic behind the port is in
reset, and the taps have no handshake, so their beats are dropped in that time.

Conflicts
---------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - configuration write against traffic on the same channel
     - slot and mapping changes apply from the first beat or row after the write (register map). A frame in flight may
       end with status 1. Engine and FCS type change only on a disabled channel.
   * - OTUCn and FlexO beats on one instance in the same cycle
     - both are written when the holding queue has two free entries. With one free entry the OTUCn beat is kept and
       the FlexO beat is dropped as an overrun (section Tap rate rule).
   * - two engines with a word for the queue manager in the same cycle
     - one word is written a cycle, round robin between engines, preferring the engine whose word goes to the bank that
       the egress read does not use. The other waits in its input buffer.
   * - responses and frame words on the egress
     - they take turns (section Egress arbitration).
   * - div_sync during a frame on the egress
     - the frame is held and continues after the phase is set, with no word lost or repeated.
   * - commands arriving while a response waits
     - they are queued (4 entries) and ``mgmt_in_ready`` falls before the queue is full.
   * - soft reset during traffic
     - as in section Soft resets.
   * - read of a counter at the edge it counts
     - the read returns the value before the count. A clearing write at the counting edge leaves 0 (section Counters).
   * - order of frame words of different channels
     - free. The testbench checks order within each channel only.
