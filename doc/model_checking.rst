==============
Model checking
==============

Two parts of ``mcp`` keep a state in memory, read it, and write it back later: the context pipeline of each
delineation engine and the page lists of the queue manager. We checked both with Murphi models, each at the smallest
size at which requests collide. The models follow the specification, sections
Delineation and Queue manager. Where the specification was silent or the model failed, we chose a rule, and those
rules are listed below under Decisions. Every check is also shown to fail on a deliberate fault.

Running
-------

``make model`` builds and runs both models, and ``make model-bug`` runs every fault variant. Both run outside CI. The
rules are in ``murphi/model.mk`` and the logs go to ``build/murphi/``.

* rumur turns a model into a C verifier (``--threads 4 --deadlock-detection stuck``), which is compiled with
  ``-std=c11 -O2 -mcx16``.
* Each verifier runs under a 300 s time-out. A time-out, a crash or a log without ``No error found`` fails the target.
* A variant is the model with one fault switch (a ``const`` near the top of the file) set to true. ``model-bug``
  passes only when each variant reports an error on its expected property. A variant that passes, or that fails on
  another property, fails the target.

Results with rumur 2025.02.02, 4 threads:

.. list-table::
   :header-rows: 1
   :widths: 18 40 14 14 14

   * - model
     - size
     - states
     - rules fired
     - run time
   * - ``engine_context``
     - one engine, 4 channels, 4 stages, counts modulo 8
     - 833,369
     - 9,167,059
     - 41 s
   * - ``queue_pages``
     - 4 pages of 2 words, 2 channels on 2 engines, free-page buffer of 3, free list
     - 4,164,974
     - 18,631,779
     - 126 s

Both models pass. In ``queue_pages`` the search takes 44 s, and the rest is the liveness proof.

Engine context pipeline
-----------------------

``murphi/engine_context.m`` fires one rule a clk_d4 edge. At every edge the feed queue offers a word of any channel
or none, ``record_ready`` is high or low, and a frame soft reset may happen. The four stages, the context read and
write-back, the forwarding and the sweep are those of the specification, section Delineation.

* A context is reduced to two counts of the words of its channel: one for the stuffing fields, updated in stage 2,
  and one for the CRC and length, updated in stage 3. Each word carries the number of earlier words of its channel and
  must find both counts equal to it. A lost or stale update shows as a mismatch.
* Counts are relative. When a word leaves stage 4, every count of its channel drops by one, so the oldest word in
  flight has count 0. At most five words of one channel are in flight (the feed queue head and four stages), so counts
  modulo 8 cannot hide a stale value.
* The model uses four channels, because a word that needs a read waits longest (three edges) behind three write-backs
  of three other channels.

Checks:

* data: stage 2 and stage 3 find the word's own count, and the memory entry of an idle channel holds its count (zero
  after the sweep). A read of an entry that the sweep has not written is an error.
* order: words of a channel leave stage 4 in count order.
* port: at most one context memory access at an edge, sweep included.
* deadlock: a word waits at most three edges for its read (``record_ready`` stalls not counted), and from every state
  the pipeline can drain (a liveness property).

Left out: the HDLC function (only the flow of the context is checked), the records and the queue manager
(``record_ready`` is free at every edge), the feed queue merge, and the other engines. The sweep covers the 4 modeled
entries, not 32, and ``rst_n`` and the frame soft reset are the same event in the model.

Queue manager pages
-------------------

``murphi/queue_pages.m`` is written as messages between the parts of the queue manager: the engines offer records
(engine ``e`` feeds channel ``e``), the writer stores them, the free-page buffer and the free list hold free pages,
the descriptor port serves reads and list accesses, and the egress sends words from each channel's head. The messages
are the record at each engine's input, the release of a page, and the descriptor read request. A message that its
receiver does not expect is an error: a descriptor read the egress did not ask for, a release of a page that the
channel does not own, a data or end record outside a frame.

* Each rule is one action of one part, so every interleaving is checked. This covers any order of the descriptor port
  arbiter, any egress scheduling order, and any back pressure on the egress, which is a delay of the egress rule.
* Pages are a Murphi scalarset, so states that differ only by page numbers count once.
* Sizes are scaled from the design: a buffer of 3 pages (8), a list write when it holds 3 (7), a list read when it
  holds 1 or fewer (1), one page a list word (four). The start state is the state after the sweep, with 3 pages in
  the buffer and 1 in the list.
* Each stored word carries a ghost count of the words of its channel stored before it and not yet sent, shifted down
  by one at every word sent. The ghost also marks the words that start and end a frame.

Checks:

* ownership: every page has exactly one owner (buffer, list, a release in flight, or one channel). The pages of a
  channel are exactly its chain from head to tail. A channel stores into, links, reads and releases only its own
  pages. The buffer never overflows.
* data: every word sent is the next stored word of its channel, with start and end on the right words. The egress
  has the descriptor of every page it reads, except the tail page, whose state is in the tail flops.
* order: the start and end of frames alternate on each channel.
* full: a frame is cut for lack of a page only when no page is free anywhere.
* deadlock: rumur finds no state without an enabled rule, and from every state all pages can return to the buffer
  and the list (a liveness property). This covers a full buffer with a release waiting on it.

The first version, with 5 pages, a buffer of 4, and separate messages for credits, list read data and descriptor read
data, passed 45 million states without finishing in 10 minutes. With 4 pages it finished in 5 min 38 s (11.8 million
states). We then removed the credits, because any delay of the egress already models back pressure, and made the list
read and the descriptor read one step each. The model then runs in 126 s.

Left out: the two banks and the choice of the first bank, byte counts and status codes other than the cut, the
credit interface, one record instead of two at each engine's input, four page numbers a list word, the frame soft
reset and the sweep itself, the one-cycle latency of list and descriptor reads, and the throughput of the descriptor
port. The port schedule stays the specification's derivation and is measured by the bench.

Fault variants
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 48 20

   * - model
     - switch
     - fault
     - fails on
   * - engine
     - ``NoForwarding``
     - every word reads its context from the memory
     - data, stale stuffing in stage 2
   * - engine
     - ``AdjacentOnly``
     - forwarding only from the word one stage ahead
     - data, no stuffing state in stage 2
   * - engine
     - ``NoResetSweep``
     - no sweep after a frame soft reset
     - data, idle context not at its count
   * - engine
     - ``ReadNotHeld``
     - a read does not wait for a write-back
     - port, two accesses at one edge
   * - engine
     - ``StallAll``
     - a read that meets a write-back stalls the whole pipeline
     - deadlock, read wait past three edges
   * - pages
     - ``HoldAtInput``
     - the newest word is released when any next record reaches the input, an end record without bytes included
     - order, frame end and start out of step
   * - pages
     - ``KeepEndedTail``
     - releasing the frame's last page leaves the tail set
     - ownership, chain and owners differ
   * - pages
     - ``NoSnoop``
     - the head keeps no copy of the descriptor written when its page is linked
     - data, egress without descriptor
   * - pages
     - ``DeferredLink``
     - the old tail's descriptor waits for the port like any other access
     - ownership, write into a free page
   * - pages
     - ``EarlyFull``
     - a frame is cut when the buffer is empty, even with pages in the list
     - full, cut while a page was free
   * - pages
     - ``NoSpill``
     - the buffer never writes pages to the list
     - deadlock, liveness property violated

Decisions
---------

These are rules that the models rely on. The specification must state them.

Engine:

#. Forwarding is from the youngest older word of the same channel, at every distance, not only from the word one
   stage ahead (``AdjacentOnly`` fails on the words A, B, A). The sources are:

   .. list-table::
      :header-rows: 1
      :widths: 20 40 40

      * - edge
        - stuffing fields from
        - CRC and length from
      * - feed to stage 1
        - the word leaving stage 4, when no other word of the channel is in stages 1 to 3
        - the same
      * - stage 1 to 2
        - stage 2 after its update, else stage 3, else stage 4, else the memory output (read at this edge) or the
          value taken at entry
        - nothing yet when the older word is in stage 2, else stage 3 after its update, else stage 4, else the memory
          output or the value taken at entry
      * - stage 2 to 3
        - the word's own updated value
        - stage 3 after its update, else stage 4, else the word's own value

#. The context read is taken at the edge at which the word moves from stage 1 to stage 2, and the memory output is
   used in stage 2. The write-back is taken at the edge at which its word leaves stage 4. No access is made at an
   edge at which ``record_ready`` is low.
#. A word that needs a read waits in stage 1 for at most three edges of write-backs. Only stage 1 waits. Stalling the
   whole pipeline on that conflict deadlocks (``StallAll``), because the write-back never leaves stage 4.
#. No word is taken before the sweep has ended, after ``rst_n`` and after every frame soft reset.

Queue manager:

#. When the egress sends the end word of a frame whose last page is still the channel's tail, it releases the page
   and clears the tail and the head in the same cycle. The next frame then starts a new chain, and no descriptor is
   written for the released page. If the writer allocates for that channel in the same cycle, the release acts
   first. Otherwise the next allocation writes a descriptor into a page that is free or owned by another channel
   (``KeepEndedTail``).
#. When the writer links the page that the egress head is on, the head's descriptor copy is loaded, in that cycle,
   with the descriptor being written (``NoSnoop``). The egress reads a descriptor only when it moves onto a page that
   is not the tail.
#. The old tail's descriptor is written in the cycle of the allocation. When the descriptor port is busy with a
   free-list access or a head read, the record waits with its allocation, so the link is never written later than the
   allocation. A delayed write can land after the egress has read and released the page (``DeferredLink``).
#. Hold rule of the design: the newest stored word of a channel is released when the next record of the channel
   with bytes is at the queue manager's input. An end record without bytes keeps the word held and marks it as the
   end. Any record at the input is not enough, because an end record with no bytes puts the end on the held word
   (``HoldAtInput``). A record with bytes can still meet a full buffer, and the next rule makes sure that the cut
   then finds the word.
#. When the egress reads the last word of an open frame's tail page, the page is kept and restarted at word 0
   instead of released, and the record that released the word is written there. A cut for lack of a page therefore
   always finds its newest word still stored. Every other page is released when the egress has read its last word
   and the page is closed, either linked to a next page or holding the frame's end.
#. The ``queue_pages`` model checks a variant of the two rules above. It releases the held word only when the next
   record is written, so the egress never reads a full tail page that is not yet linked, and the page restart is
   never taken. This leaves unchecked the restart of a kept tail page at word 0 and the write into it, and the window
   in which the held word has been sent while the record that released it still waits at the input (for its bank or
   behind another engine). These cases are left to the testbench, which compares every frame with the
   reference model.
#. A page is free when it is in the buffer, in the list, or in a release that waits for the buffer. A frame is cut
   only when no page is free. While the buffer is empty and the list is not, a record that needs a page waits
   (``record_ready`` low) for the list read (``EarlyFull``).
#. A release that finds the buffer full waits, and the egress waits with it, until a list write makes room. A list
   write must therefore get the descriptor port while the buffer is full (``NoSpill``). The list read data arrives one
   cycle after the read, and at most one release arrives in that cycle, so the buffer holds at most 1 + 1 + 4 = 6 of 8
   pages then and cannot overflow.
#. Some pairs of actions in one cycle read each other's state: the egress reads the writer's hold and tail flops, and
   the writer updates the egress head's copy. The model takes them one after the other, so the RTL must make each
   such pair behave as one of the two orders.

Bench tests
-----------

Each counterexample is a sequence that the testbench drives. Channels A to D are on one engine unless noted, and
every frame is checked against the reference model.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - case
     - sequence
     - check
   * - forwarding, every distance
     - After the sweep, words of one frame of A with ``d - 1`` words of B, C or D between two A words, for ``d`` from 1
       to 5. Put five ones at the end of an A word, so that the deleted zero is in the next A word.
     - Every A frame good. Covers ``NoForwarding`` (``d`` = 1) and ``AdjacentOnly`` (A, B, A).
   * - read behind write-backs
     - Words of A, B, C and D back to back, each channel idle before. The read for D meets the write-backs of A, B and
       C and waits three cycles.
     - No frame is lost or corrupted (``ReadNotHeld``, ``StallAll``).
   * - engine stall during the wait
     - The same words with ``mgmt_out_ready`` held low long enough that the queue manager input fills and the engine
       stalls while D waits.
     - No frame is lost or corrupted.
   * - frame soft reset mid-frame
     - A inside a frame, frame soft reset, then after the sweep bytes of A without an opening flag, then a good frame.
     - Nothing is delivered before the first flag, and the good frame is good (``NoResetSweep``).
   * - end record after the last word
     - A frame whose closing flag is in the engine word after its last byte, so the engine gives an end record with
       no bytes. The egress is idle.
     - The end is on the last data word, and no extra word is sent (``HoldAtInput``).
   * - frame drained, then reused page
     - A one-word frame on channel A, sent and drained. A frame on channel B, which can get the released page. Then a
       second frame on A.
     - Both channels' frames are complete (``KeepEndedTail``).
   * - link while the egress waits on the tail
     - ``mgmt_out_ready`` low, two one-word frames back to back on one channel, then ready high. The same with one
       frame of six words.
     - Both frames are sent with correct start and end (``NoSnoop``, ``DeferredLink``).
   * - buffer empty, list not
     - ``mgmt_out_ready`` low, one-word frames started on many channels every cycle until 128 pages are in use, then
       one more frame.
     - No frame is cut or counted in ``BUFFER`` before the 128th page. The last frame is dropped and counted
       (``EarlyFull``).
   * - release into a full buffer
     - A backlog that uses all 128 pages drained with no new frame arriving, then a second backlog of 128 pages.
     - The egress never stops for longer than the list writes need, and the second backlog is stored whole
       (``NoSpill``).
