=================================
mcp functional specification
=================================

Design
------

``mcp`` is the management-channel processor of one line port of a dual-800G coherent DSP. It picks the management
bytes (GCC0, GCC1/GCC2, the FlexO communication channel and operator-assigned bytes) out of the overhead taps of the
port's OTUCn framer (eight 100G slices) and FlexO framer (eight instances), deskews and orders them into up to 32
channels, delineates the HDLC frames of each channel and sends them on a 64-bit management egress. The same port takes
configuration commands on a 64-bit ingress and answers them on the egress. The block runs at 1 GHz (clk_1g) at the taps,
500 MHz (clk_d2) for deskew and ordering, and 250 MHz (clk_d4) for delineation, queues and the management port. Ports,
formats and registers are in the interface document, which is part of this specification.

Normal operation
----------------

After ``rst_n`` and one div_sync, software writes the selection slots, the channels and the framer masks, and sets the
framer enables. Each beat of a framer is reduced to at most four selected bytes an instance and written into that
instance's deskew queue. When every enabled instance of a framer has a marker at the head of its queue, the framer is
aligned, and from then on one row (one entry of every enabled instance) is read a clk_d2 cycle. The byte order forms
each channel's bytes of the row into words of up to 8 bytes, which go to the feed queue of the channel's engine. An
engine takes one word a clk_d4 cycle, finds the frames and checks their FCS. The queue manager stores the frames per
channel and sends them out interleaved by channel as soon as their words are stored.

Data path
---------

Tap selection (mcp_tap_select)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every tap input is registered at clk_1g. The OTUCn registers are clock gated with ``otu_tap_valid`` (or the domain
  reset), the FlexO registers with ``flexo_tap_valid``.
* A beat of instance ``i`` is written when its framer is enabled, the instance is in the enable mask, and its tag is in
  the write mask or it carries the marker. Otherwise it is dropped here and no entry is written. Every instance of a
  framer therefore writes the same sequence of tags, which keeps them in lockstep.
* Slot ``s`` takes byte ``byte index`` of a written beat when the slot is enabled and the tag matches (or ``any tag``).
* The entry formed for the deskew queue (40 bits): [31:0] slot bytes, slot ``s`` in byte ``s`` (zero when not taken),
  [35:32] slot valid, [38:36] tag, [39] marker.
* Latency: 2 clk_1g cycles (input register, selection register).

Deskew and alignment (mcp_deskew)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Each instance has one ``mcp_deskew_ram`` (128x64, write clk_1g, read clk_d2). Addresses 0 to 63 are the OTUCn queue
  and 64 to 127 the FlexO queue. An entry is the 40-bit selection entry plus [47:40] the beat count since the last
  marker (0 on the marker entry, counted modulo 256 over written entries), [57:48] the hunt window (see Stale markers),
  bits [63:58] zero.
* A two-entry holding queue an instance takes up to one entry of each framer a cycle. One entry is written into the
  macro a clk_1g cycle, the older first, OTUCn first when both arrived together. Latency: 1 clk_1g cycle.
* The write pointers are clk_1g flops read by clk_d2 logic, and the read pointers clk_d2 flops read by clk_1g logic.
  Both are ordinary timed paths with a 1 ns window. A queue is full at 64 entries as seen by the writer.
* Hunt: a hunt starts at every clear of the framer's queues (reset, soft reset, overrun) and at every change of its
  enables or write mask. While a framer is not aligned, the aligner discards head entries of each enabled instance
  that are not marker entries. It is aligned one clk_d2 cycle after every enabled instance has a marker entry at its
  head. ``STATUS`` then shows it aligned.
* Stale markers: the hunt numbers its multiframes by windows of tap beats, modulo 1024. The first marker that the
  framer writes opens a window, and each writer counts the tap beats of its instance from it, written or not. The
  window ends at the clk_1g edge of an enabled instance's 16th (OTUCn) or 4th (FlexO) beat. Each writer sends that
  ending flag to the others in the same cycle, so every beat of that edge and every later one belongs to the next
  window, which the next marker written opens, and each entry carries its window number. The aligner registers the
  latest window taken on any instance at the examine edge, and a waiting marker of an earlier window is stale and
  is dropped. The framer therefore aligns on the first multiframe that every enabled instance has whole, for every
  write mask and however many multiframes an instance lacks, as long as its instances stay fewer than 16 (OTUCn) or
  4 (FlexO) tap beats apart and an OTUCn multiframe is at least 16 beats longer than that skew. Real framers keep both
  by far. A count of written entries cannot serve, because with a sparse write mask a few written entries span
  several multiframes. Window numbers never differ by 512 or more, because every window between two of them is
  opened by a marker that waits unread in the queues, which hold 512 entries.
* Locked: one row of the framer is read a clk_d2 cycle when every enabled instance has an entry and the byte order can
  take the row. The marker bits and beat counts of the row must be equal in all instances. A mismatch is an alignment
  loss: it is counted, the row is consumed, the framer returns to hunt after it, and a lost event is sent to the byte
  order. A lost marker therefore realigns the framer at the next multiframe.
* The beat count counts every entry that reaches an instance's writer, dropped ones included, so a beat lost in an
  overrun shows as a step of the count at the aligned read.
* A change of a framer's enable, instance enable mask or write mask flushes its queues and restarts its hunt, as an
  overrun does but without a count. When the framer is aligned, the change is also an alignment loss, whether or not
  its instances were skewed.
* When both framers have a row ready, they use the read port of the macros in turn, one clk_d2 cycle each.
* An overrun (holding queue or deskew queue full) drops the beat and adds to ``OVERRUNS``. The framer's queues are
  flushed (read pointers jump to the write pointers), a row waiting in the row register is withdrawn, the framer
  returns to hunt, and a lost event is sent for the framer after every row read before the gap. When an OTUCn and a
  FlexO beat arrive together and the holding queue has one free entry, the OTUCn beat is kept.
* Latency of the read side: write pointer seen by clk_d2 (1), read address (1), read data register (1), so 3 clk_d2
  cycles.

Byte ordering (mcp_byte_order)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* For each row the bytes of a channel are the valid slot bytes mapped to it, in order of ascending instance and then
  ascending slot. At most 32 bytes a channel a row, which is up to four words of 8 bytes. The last word of a channel in
  a row carries the rest (1 to 8 bytes). A channel that is disabled gets no words.
* Words are emitted in ascending channel order, the words of one channel back to back, at most one word an engine a
  clk_d2 cycle. Words of channels on different engines are emitted in the same cycle. A row takes as many clk_d2
  cycles as the largest number of words it gives one engine. The next row is read only when the emit stage will be
  free, and the emit stage holds its word while the target feed queue is full. This is the stall of the aligned read.
* A lost event of a framer, and the release of the alignment reset (for both framers), makes the byte order emit one
  lost word (no bytes, ``lost`` set) to every enabled channel of the framer before its next row. A channel that is
  disabled gets one lost word on its old engine (interface, section Channels).
* The FCS type of every channel is registered with the row and goes with each of its words. A channel that is enabled
  on another engine while its old engine still holds words of it (emitter, feed queue, pipeline or queue-manager
  input) gets no words until that engine is empty. No row is read meanwhile, while lost words still go. Both engines
  write the one queue state of a channel, so this keeps its records in order.
* Feed word: [63:0] bytes (byte 0 first), count (0 to 8, 0 only on a lost word), channel (5 bits), lost (1 bit),
  fcs32 (1 bit, the channel's FCS type when the row was taken).
* Latency: network input register (1), emit register (1), so 2 clk_d2 cycles from the read data register.

Engine feed (mcp_engine_feed)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* One queue an engine, 8 feed words in flops, written at clk_d2 and read at clk_d4. The write pointer and entries are
  clk_d2 flops read by clk_d4 logic (2 ns window), and the read pointer a clk_d4 flop read by clk_d2 logic.
* Merge rule. A new data word of channel ``c`` is merged into the newest queued word ``W`` of channel ``c`` when all
  of these hold: ``W`` is not a lost word, the bytes of both fit in 8, and ``W`` has at least one word ahead of it as
  the writer sees the queue (so at least two words are queued). The new bytes are appended after ``W``'s bytes.
  Otherwise the word is appended as a new entry. The reader takes at most one word a clk_d4 edge, and the writer's view
  of the read pointer is never ahead of the reader, so a word with one word ahead of it cannot be read at the edge
  that merges into it. No partial merges are made.
* Merges depend on the timing of the reader, so the word split of a narrow channel on the egress is not fixed, and a
  merged word that commits nine whole bytes leaves the ninth for the next word (section Delineation). The testbench
  accepts every split that some sequence of merges gives.
* The queue is full at 8 entries as the writer sees it. Full holds the byte order's emit stage.
* Latency: 1 clk_d2 cycle (queue write), then up to 1 clk_d4 cycle until the engine can take the word. A write that
  lands on a clk_d4 edge is seen by the reader only at the next one.

Delineation (mcp_delineator)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

HDLC rules:

* Bits are taken LSB first from each byte. The flag is 0x7E (0111 1110 on the line). After five consecutive ones a zero
  is deleted. Six ones followed by a zero is a flag, seven or more ones is an abort.
* One flag may close a frame and open the next. Any number of flags, or of ones after an abort, may stand between
  frames. Fewer than 8 bits between two flags is fill and is ignored.
* FCS-16: CRC-16/X.25, polynomial x^16 + x^12 + x^5 + 1, initial value 0xFFFF, reflected, final XOR 0xFFFF,
  transmitted low byte first. Good residue 0xF0B8 (register before the final XOR, reflected form).
* FCS-32: polynomial 0x04C11DB7, initial value 0xFFFFFFFF, reflected, final XOR 0xFFFFFFFF, transmitted low byte first.
  Good residue 0xDEBB20E3.
* The CRC is run over every byte between the flags, FCS included, and compared with the residue. The FCS is not
  stripped.
* Content that is not a whole number of bytes ends with status 1.
* Minimum frame 6 bytes, FCS included. A shorter frame is dropped and counted in ``LENGTH`` when it had no record
  before the word in which it ends. Otherwise it is delivered with status 3.
* An abort ends the frame with status 2 when the frame had a record before the word that holds the abort. Otherwise
  the frame is dropped and counted in ``ABORTS``. Fewer than 8 bits between a flag and an abort are fill and are not
  counted.
* At most 8 bytes of a frame are emitted a word. Whole bytes beyond 8 stay pending for the next word.
* Maximum frame ``MAX_LENGTH`` bytes. A frame of exactly ``MAX_LENGTH`` bytes is checked as usual. The cut is made when
  an emitted byte would pass ``MAX_LENGTH``. The frame then ends after ``MAX_LENGTH`` bytes with status 3, and the
  engine discards input until the next flag. When the limit is reached with a ninth byte waiting, the end record (0 bytes)
  comes with the next word.
* A lost word ends a started frame with status 4 and puts the channel in hunt. Whether an opening flag that begins
  before the first bits taken after a lost word, a soft reset or a re-enable is found is free.

Output records. For each input word the engine emits up to two records, never packing bytes of two input words into
one record. A record holds channel, data (byte 0 first), byte count (0 to 8), sof, eof and status.

* Record 0 belongs to the frame that is open at the start of the word. It carries the frame's next bytes and the end
  when the frame ends in the word. It has sof when it is the frame's first record, and it can be an end record with
  0 bytes.
* Record 1 belongs to a frame that starts in the word. It carries the frame's first bytes, and eof when the whole
  frame fits in the word.
* Only an end record has 0 bytes. The queue manager accepts sof on record 0 and eof on record 1.

Two records are enough. A third would need a whole frame of at least 6 bytes between a frame that ends in the word
and one that starts in it, which takes 1 + 48 + 8 + 8 = 65 bits. Shorter frames that start and end in the word are
dropped. One word can drop up to four short frames (8 bits and a flag each) and up to three aborted ones, and the
engine reports both counts with the word.

Context. Every channel has one 256-bit context in entry ``c`` of its engine's ``mcp_context_ram``. Entries 32 to 63 are
not used. The all-zero context is hunt.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - 1:0
     - state
     - 0 hunt, 1 after a flag with no pending bits and no record of the frame yet, 2 in frame (any other open
       state), 3 discard until flag (after a cut)
   * - 4:2
     - ones
     - consecutive ones at the end of the bits taken so far, 0 to 7 (7 stands for seven or more, so the zero that
       ends an abort run is not taken as the end of a flag)
   * - 17:5
     - pending
     - destuffed bits not yet emitted, oldest first from bit 5 (whole bytes beyond the 8 emitted, a partial byte
       and the bits that may still be a flag)
   * - 24:21
     - pending count
     - number of valid pending bits (0 to 13)
   * - 57:26
     - crc
     - CRC register of the frame
   * - 73:58
     - length
     - bytes of the frame so far, saturating
   * - 74
     - started
     - a record with sof has been emitted for this frame
   * - 20:18, 25, 255:75
     - reserved
     - written as zero

Pipeline, four clk_d4 stages, one word a cycle. A word is taken into stage 1 at edge ``t``:

#. Stage 1, loaded at ``t`` from the head of the feed queue. Zero-bit deletion and the flag and abort search within
   the word. When the word needs its context from the memory, the read is issued at ``t+1`` from the stage 1
   register.
#. Stage 2, loaded at ``t+1``. The stuffing context comes straight from the memory output or from the pipeline. The
   word is cut into its segments against the carried ones and pending bits.
#. Stage 3, loaded at ``t+2``. CRC over the new whole bytes, length, status, records formed.
#. Stage 4, the output register, loaded at ``t+3``. It holds the two records until ``record_ready`` is high, and the
   queue manager takes them at ``t+4``. The context is written back at the edge at which the word leaves stage 4,
   when no later word of the channel is in stages 1 to 3 and none is taken at that edge.

Context forwarding: when a word is taken, the youngest older word of the same channel in stages 1 to 4 supplies its
context, and a word that leaves stage 4 at the take edge counts as well. So a channel's state reaches its next word
within one clk_d4 cycle, back to back or with one to three words of other channels between them (the sequence A, B, A
needs forwarding from stages 3 and 4). The stuffing fields move with the word into stage 2 and the CRC and length into
stage 3, each from the older word's latest update. The memory is single-port. A write-back has priority over a read.
A word that needs a read waits in stage 1 while write-backs are done, at most three cycles, and only stage 1 waits.
The whole pipeline stalls while the queue manager's ``record_ready`` is low, and no memory access is made then.

Throughput: an engine takes one word a cycle on a run of one channel and on two channels that alternate, because
their contexts are forwarded. With 32 channels in round robin every word needs a read and a write-back, and the
engine takes one word every two cycles.

Initialization sweep: after ``rst_n`` or a frame soft reset, entries 0 to 31 are written with zero at the first 32
clk_d4 edges after the release. No word is taken until the sweep ends.

Latency: 4 clk_d4 cycles from taking the word to the queue manager taking its records.

Queue manager (mcp_queue_manager)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Frame buffer: two ``mcp_frame_ram`` banks of 256 words. Page ``p`` (0 to 127) is words ``2p`` and ``2p+1`` of each
  bank, four words in all. A frame starts on a new page. Its words alternate banks, starting with its first bank, so
  word ``j`` of a page is in bank ``(first + j) mod 2`` at address ``2p + j/2`` (integer division).
* First bank: the first word of a frame goes to the bank that the egress read does not use in the cycle of its write
  (bank 0 when there is no read).
* Input: a two-record input buffer an engine. ``record_ready`` is a flop, high when the buffer can take the two records
  of the next engine word. One record is written a cycle into the frame buffer. When the buffer is empty, a record is
  written at the edge after the engine's output register, without waiting in the buffer.
* Bank conflicts: the egress read and one write use the two banks in a cycle. Engines are served round robin, with an
  engine whose record goes to the free bank taken first. When the write and the read need the same bank, the read goes
  first. Only a frame's first word can choose its bank. The bank of every later word is fixed by the page layout, so
  such a word waits while the egress read uses its bank.
* Descriptors: entries 0 to 127 of ``mcp_descriptor_ram`` hold one descriptor a page. [6:0] next page, [7] end (last
  page of the frame), [9:8] last word index in the page, [21:10] byte count minus one of words 0 to 3 (3 bits each),
  [24:22] status, [25] first bank, [26] start (first page of a frame), [31:27] zero.
* Free list: entries 128 to 159 are a circular list of free pages, four page numbers a word in bits [6:0], [14:8],
  [22:16] and [30:24]. Read and write pointers and the count are flops.
* Free-page buffer: 8 page numbers in flops. A released page goes into it, and an allocation takes from it. When it
  holds 7 or more, four pages are written to the free list (a spill). When it holds 1 or fewer and the list is not
  empty, one list word (four pages) is read into it. A release into a full buffer waits until a spill gets the
  descriptor port.
* Per-channel state in flops: head (page, word index, copy of the head page's descriptor, valid), tail (page, word index,
  byte counts, first bank, start, end, status), and an open bit.
* Allocation is done for a frame's first record and when a page fills. The descriptor of the old tail page is written,
  with its link, in the cycle in which the channel's next page is allocated. A record that needs a link waits, with
  its allocation, until the descriptor port is free for the link write. The egress reads the descriptor of a page when
  it moves onto it, unless the page is the tail, whose state comes from the tail flops. A page is released when the
  egress has read its last word.
* Hold rule: the newest stored word of a channel is held back until the next record of that channel with bytes is at
  the queue manager's input (in the engine's output register or the input buffer), or its frame has ended. An end
  record without bytes keeps the word held and marks it as the end. The end flag and status therefore ride on the last
  data word. A frame that ends with no stored word gives no word.
* Tail page kept: when the egress reads the last word of an open frame's tail page, the page is not released. It stays
  the channel's tail and is restarted at word 0, where the record that released the word is then written. A cut for
  lack of a page therefore always finds the frame's newest word still stored.
* Frame-buffer full: no page is free when the free-page buffer and the free list are both empty (a page released in
  the same cycle, or a list read on its way, counts as free). A record that needs a page then ends its frame on the
  newest stored word with status 5, and the frame's further records are dropped until its end. A frame with no stored
  word is dropped and counted in ``BUFFER``. While only the buffer is empty, a record that needs a page waits for the
  list read.
* Egress scheduler: one word a cycle, round robin over channels 0 to 31 in ascending order, starting after the channel
  served last, among the channels with an eligible word. One word is served a grant, so channels interleave word by
  word.
* The egress outputs come straight from the frame-buffer read data and the scheduler's flops, and the management port
  loads them into its output flops or its frame queue at the next edge.
* Egress interface: credit based. The management port frees a credit each time it moves a frame word into its output
  flops, and the queue manager holds 4 credits (the size of the port's frame queue).
* Initialization sweep: after ``rst_n`` or a frame soft reset, pages 0 to 7 go into the free-page buffer and pages 8 to
  127 are written into list entries 128 to 157 at the 30 clk_d4 edges that follow the release edge ``L``.
  ``sweep_done`` rises at the 30th of them and ``record_ready`` one clk_d4 edge later.

Descriptor port. Free-list accesses (sweep, spill and list read) come first. Link writes and head descriptor reads
share the rest and take turns when both wait. A page costs one descriptor write, at most one descriptor read, and on
average at most a quarter of a list read and a quarter of a list write. When the egress keeps up, the head page is the
tail page and no descriptor read is needed. One word a cycle in and out holds for every frame of three words or more
(section Descriptor memory), and the rates of shorter frames are in section Throughput.

Latency: 3 clk_d4 cycles from the engine's output register (frame-buffer write, scheduling and read, output flop),
plus 1 cycle when an earlier word of the same channel row gave two records (section Closing latency).

Management port (mcp_mgmt_port)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Command queue of 4 entries. The parser executes one command a cycle when the response queue (2 entries) has room.
  Read data is taken at the execution edge, and the response enters the response queue at that edge.
* Register bank: all registers are clk_d4 flops in the port, in groups placed by the domain that uses them (selection
  and framer masks near the tap strip, channels near the byte order and engines, control near the clock root). Their
  clock gates open on a write to the group, or while the domain reset is asserted.
* Counters are in the port. Units send increment strobes or increment values on clk_d4 edges (section Unit interfaces).
  The port registers every event before it is counted. GOOD, FCS_ERRORS and LOST are counted only by the egress, one
  at a time, so these 96 counters share one saturating adder whose base is selected by the egress word. ABORTS, LENGTH
  and BUFFER can be counted by the egress, an engine and the queue manager in one cycle, so each of these 96 counters
  adds its own increment. Sources that name one counter in one cycle are merged into the increment of the first of
  them (egress, then engines in order, then the queue manager). No counter value travels to a shared adder and back
  for the engines, which in ``clean_97a5b5f`` carried the largest share of the wiring over the bank (run record
  "Routing demand over the counter bank"). Every counter has its own clock gate and a zero flag that a clear sets.
* Frame queue of 4 words, credit based, filled by the queue manager.
* Egress arbitration between the response queue and the frame queue as in the interface, section Egress arbitration.
* Output flops: every ``mgmt_*`` output, ``mgmt_in_ready`` included, is a flop. ``mgmt_in_ready`` and
  ``mgmt_out_valid`` are forced low while the port enable (``phase_set``) is low. A word in the output flops stays there
  while valid is forced low.
* Frame soft reset: the frame queue is cleared. For each channel whose open bit is set (set when a sof word is loaded
  into the output flops, cleared on its eof word), a one-byte word with eof and status 6 is sent after the word in the
  output flops has been taken and before any new frame word.
* Latency: a command taken at edge ``A`` is executed at ``A+1`` when the queues are empty, and its response is in the
  output flops after ``A+2``.

Clocking
--------

* ``mcp_clock_mux`` selects ``scan_clk`` when ``scan_mode`` is 1, else ``clk_1g``. The clk_1g tree starts at a clock
  buffer, the clk_d2 and clk_d4 trees at one ``mcp_clock_gate`` each, all driven by the mux output.
* The 2-bit counter ``phase`` is clocked at the root and advances 0, 1, 2, 3, 0. The clk_d4 gate passes the edge at which
  ``phase`` becomes 0, and the clk_d2 gate the edges at which it becomes 0 or 2. In shift mode the gates are held open
  through their test enable (``scan_mode``).
* Copies of ``phase`` in clk_1g flops near the leaves give the crossing strobes: ``strobe_d4_1g`` is high in the clk_1g
  cycle that ends at a clk_d4 edge, ``strobe_d2_1g`` in the one that ends at a clk_d2 edge, and ``strobe_d4_d2`` (a
  clk_d2 flop) in the clk_d2 cycle that ends at a clk_d4 edge. The copies pause with the counter.
* div_sync and ``rst_n`` move the phase by the sequences in the interface, section Resets and phase. The port enable
  (``phase_set``) is a clk_1g flop read by the port's clk_d4 logic. The sequence first drops the port at the old phase,
  holds it across at least one neighbour edge (``E+5`` to ``E+12`` is 7 ns of steady low outputs), then moves the
  phase, then enables the port. The counter only pauses, so no divided cycle is shortened.
* Clock gates on the tap input registers, the configuration groups, the engines and the channel queues take
  ``scan_en`` as test enable. Every gate's enable is ORed with its domain's reset.

Resets and modes
----------------

* ``mcp_reset`` registers ``rst_n`` on clk_1g and gives each domain its own synchronous reset. ``reset_1g`` is asserted
  from ``R+1``, ``reset_d2`` and ``reset_d4`` from the first edge of their clocks after ``R+1``, so all three by
  ``R+16``. All three are released at the same clk_d4 edge ``L`` (interface, section rst_n). The minimum width of 32 clk_1g
  cycles covers the counter load at ``R+12`` and two edges of every domain in reset.
* Soft resets come from ``CONTROL`` through clk_d4 flops. They act in every clock at the same clk_d4 edge, using the
  strobes. Each two-clock queue is cleared whenever either of its sides is reset: the deskew queues by the ingress or
  alignment reset, the feed queues by the alignment or frame reset. The writer drops input until the reader is out of
  reset and its sweep has ended.
* Modes: ``func`` (``scan_mode`` = 0, ``scan_en`` = 0) and ``shift`` (``scan_mode`` = 1, ``scan_en`` = 1).

Closing latency
---------------

The closing latency runs from the beat that carries the last byte of a closing flag on the latest instance to
``mgmt_out_eof``. Without contention it must be at most 16 clk_d4 cycles. Contention means egress back pressure,
responses, words of other channels in the same feed queue or at the queue manager, and a phase move.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - section
     - own cycles
     - clk_d4 cycles
   * - tap input and selection registers, holding queue and deskew write
     - 3 clk_1g
     - 0.75
   * - pointer seen, read address, read data, network input, emit, feed write
     - 6 clk_d2
     - 3
   * - feed write to the next clk_d4 edge
     - up to 1 clk_d4
     - 1
   * - serialization of a 4-word channel row into one engine
     - 3 clk_d4
     - 3
   * - engine pipeline
     - 4 clk_d4
     - 4
   * - queue manager and output flop
     - 3 clk_d4
     - 3
   * - an earlier word of the same row that gave two records
     - 1 clk_d4
     - 1
   * - total
     -
     - 15.75

The worst case, 15.75 cycles, leaves 0.25 clk_d4 cycle in reserve, so no stage can be added on this path. The
closing word itself never needs two egress words after the flag. An engine word gives at most one record of the
closing frame (the other record belongs to the next frame), no record packs bytes of two words, and the hold rule
releases the held earlier word as soon as the closing record is at the queue manager's input, so the held word leaves
one cycle ahead of the eof word in the same pipeline. When an earlier word of the same channel row ended a frame, its
two records take two write cycles, which costs one cycle and is budgeted above. A row with more frame ends in it counts
as contention.

Throughput
----------

* Per engine: one word a clk_d4 cycle on a run of one channel and on two alternating channels, one every two cycles
  on 32 channels in round robin (section Delineation). The queue manager writes one record a cycle, and the egress
  sends one word a cycle, so the block sends at most one word a clk_d4 cycle.
* Saturated, with both engines busy, the block sends 0.88 to 0.90 words a cycle. A continuation word's bank is fixed,
  so it waits whenever the egress read uses that bank. The workload below offers less than one word a cycle and is not
  affected.
* Workload run (``ENGINES`` = 2). Channel 0 on engine 0, FCS-32: slots 0 to 3 of all OTUCn slices, row 4, bytes 0 to
  3, so 32 bytes a row and four-word runs. OTUCn beats every 8 clk_1g cycles on every slice, rows 1 to 4 in turn,
  write mask row 4, so 0.5 input words a clk_d4 cycle. Channel 1 on engine 1, FCS-16: slots 0 to 3 of all FlexO
  instances, any tag, bytes 0 to 3. FlexO beats every 36 clk_1g cycles, so 0.44 input words a cycle. Frames of uniform
  random length from 64 to 512 bytes with random content, a single flag between frames, no errors. The run lasts
  20,000 clk_d4 cycles and is measured after the first 2,000.
* Expected result: about 0.96 to 0.97 egress words a clk_d4 cycle, at least 0.9, with every frame good and no
  overrun. Each frame boundary inside an engine word adds a second output record (section Engine and egress rates).
* Narrow channels (two bytes a row, 16 channels of one slice each on each engine): every word needs a context read and
  a write-back, so each engine takes one word every two cycles, and every word carries 2 bytes. Merging never happens
  with 16 channels on an engine and an 8-entry feed queue, because each channel's previous word has left the queue
  before its next one arrives. Merging raises the bytes a word only when seven or fewer channels of an engine are
  backlogged in its feed queue. The testbench's backlog run uses 4 narrow channels on one engine.
* One-word frames: at least 0.4 egress words a cycle, bounded by the descriptor port.

.. include:: budgets.rst

Unit interfaces
---------------

Configuration reaches the units as plain vectors from the register bank. Counters reach the port as one-cycle clk_d4
strobes or counts (units in clk_d4) or as increment values held for one clk_d4 cycle (units in clk_1g and clk_d2). Every
clk_1g or clk_d2 signal that a clk_d4 unit reads changes only at clk_d4 edges. All resets are active high.

Configuration vectors from mcp_mgmt_port:

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - name
     - width
     - content
   * - ``config_slots``
     - 1024
     - bits ``16n+15:16n`` hold slot register ``n = 32f + 4i + s``
   * - ``config_channels``
     - 256
     - bits ``8c+7:8c`` hold channel register ``c`` bits 7:0
   * - ``config_control``
     - 8
     - ``CONTROL`` bits 7:0
   * - ``config_otu_write``
     - 16
     - ``OTU_WRITE`` bits 15:0
   * - ``config_flexo_write``
     - 16
     - ``FLEXO_WRITE`` bits 15:0
   * - ``config_max_length``
     - 16
     - ``MAX_LENGTH``

mcp_clock_root
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``clk_1g_pin``
     - 1
     - in
     -
     - clock pin
   * - ``scan_clk``
     - 1
     - in
     -
     - scan clock pin
   * - ``scan_mode``
     - 1
     - in
     -
     - root select and gate test enable
   * - ``div_sync``
     - 1
     - in
     - clk_1g
     - pin, registered inside
   * - ``reset_sampled``
     - 1
     - in
     - clk_1g
     - ``rst_n`` registered low (edge ``R`` on)
   * - ``reset_released``
     - 1
     - in
     - clk_1g
     - high from the release ``L``, div_sync is ignored before it
   * - ``clk_1g``
     - 1
     - out
     -
     - clk_1g tree root
   * - ``clk_d2``
     - 1
     - out
     -
     - clk_d2 tree root (gate output)
   * - ``clk_d4``
     - 1
     - out
     -
     - clk_d4 tree root (gate output)
   * - ``strobe_d4_1g``
     - 1
     - out
     - clk_1g
     - the next clk_1g edge is a clk_d4 edge
   * - ``strobe_d2_1g``
     - 1
     - out
     - clk_1g
     - the next clk_1g edge is a clk_d2 edge
   * - ``strobe_d4_d2``
     - 1
     - out
     - clk_d2
     - the next clk_d2 edge is a clk_d4 edge
   * - ``phase_set``
     - 1
     - out
     - clk_1g
     - port enable, cleared at ``R+1`` and ``E+1``, set at ``E+16``

mcp_reset
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``clk_1g``, ``clk_d2``, ``clk_d4``
     - 1
     - in
     -
     - clocks
   * - ``rst_n``
     - 1
     - in
     - clk_1g
     - pin
   * - ``strobe_d4_1g``, ``strobe_d4_d2``
     - 1
     - in
     - clk_1g, clk_d2
     - crossing strobes
   * - ``config_control``
     - 8
     - in
     - clk_d4
     - soft reset bits
   * - ``frame_sweep_done``
     - 1
     - in
     - clk_d4
     - every engine and the queue manager ended their sweep
   * - ``reset_sampled``, ``reset_released``
     - 1
     - out
     - clk_1g
     - to mcp_clock_root
   * - ``reset_1g``, ``reset_d2``, ``reset_d4``
     - 1
     - out
     - own
     - ``rst_n`` reset of each domain
   * - ``reset_ingress``
     - 1
     - out
     - clk_1g
     - ``reset_1g`` or ingress soft reset
   * - ``reset_align``
     - 1
     - out
     - clk_d2
     - ``reset_d2`` or alignment soft reset
   * - ``reset_frame``
     - 1
     - out
     - clk_d4
     - ``reset_d4`` or frame soft reset
   * - ``deskew_clear_1g``, ``deskew_clear_d2``
     - 1
     - out
     - clk_1g, clk_d2
     - deskew queue clear, both sides on one clk_d4 edge
   * - ``feed_clear_d2``, ``feed_clear_d4``
     - 1
     - out
     - clk_d2, clk_d4
     - feed queue clear, both sides on one clk_d4 edge
   * - ``feed_drop``
     - 1
     - out
     - clk_d2
     - feed writer drops words (engines in reset or sweeping)

mcp_tap_select
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``clk_1g``, ``reset_ingress``, ``test_enable``
     - 1
     - in
     - clk_1g
     - clock, reset, gate test enable (``scan_en``)
   * - ``strobe_d4_1g``
     - 1
     - in
     - clk_1g
     - the next clk_1g edge is a clk_d4 edge
   * - ``otu_tap_*``, ``flexo_tap_*``
     - as top
     - in
     - clk_1g
     - tap pins
   * - ``config_slots``, ``config_otu_write``, ``config_flexo_write``, ``config_control``
     - as above
     - in
     - clk_d4
     - configuration
   * - ``otu_entry_valid``
     - 8
     - out
     - clk_1g
     - entry of OTUCn instance ``i``
   * - ``otu_entry``
     - 320
     - out
     - clk_1g
     - 40-bit entry ``i`` in bits ``40i+39:40i``
   * - ``flexo_entry_valid``
     - 8
     - out
     - clk_1g
     - entry of FlexO instance ``i``
   * - ``flexo_entry``
     - 320
     - out
     - clk_1g
     - 40-bit entry ``i``
   * - ``otu_entry_beat``, ``flexo_entry_beat``
     - 8
     - out
     - clk_1g
     - a valid beat of instance ``i`` at the selection register, written or not
   * - ``slice_tags``
     - 24
     - out
     - clk_1g
     - tag of the last valid beat a slice, written or not. Changes only at clk_d4 edges, cleared by the ingress
       reset

mcp_deskew
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``clk_1g``, ``clk_d2``
     - 1
     - in
     -
     - write and read clocks
   * - ``reset_ingress``, ``deskew_clear_1g``
     - 1
     - in
     - clk_1g
     - write side reset and queue clear
   * - ``reset_align``, ``deskew_clear_d2``
     - 1
     - in
     - clk_d2
     - read side reset and queue clear
   * - ``reset_1g``, ``reset_d2``
     - 1
     - in
     - clk_1g, clk_d2
     - ``rst_n`` resets of the overrun and alignment-loss hand-offs, which a soft reset leaves to be counted
   * - ``strobe_d4_1g``, ``strobe_d4_d2``
     - 1
     - in
     - clk_1g, clk_d2
     - to hold counter increments for one clk_d4 cycle
   * - ``otu_entry_valid``, ``otu_entry``, ``flexo_entry_valid``, ``flexo_entry``
     - as above
     - in
     - clk_1g
     - entries
   * - ``otu_entry_beat``, ``flexo_entry_beat``
     - 8
     - in
     - clk_1g
     - a beat of the instance at the selection register, written or not, for the late count
   * - ``config_control``, ``config_otu_write``, ``config_flexo_write``
     - 8, 16
     - in
     - clk_d4
     - framer enables, write and instance enable masks (a change restarts the framer's hunt)
   * - ``ram_*``
     - 8 sets
     - out, in
     - clk_1g, clk_d2
     - the eight ``mcp_deskew_ram`` ports, one set an instance
   * - ``row_valid``
     - 1
     - out
     - clk_d2
     - an aligned row is offered
   * - ``row_framer``
     - 1
     - out
     - clk_d2
     - 0 OTUCn, 1 FlexO
   * - ``row_bytes``
     - 256
     - out
     - clk_d2
     - slot bytes, instance ``i`` in bits ``32i+31:32i``
   * - ``row_slot_valid``
     - 32
     - out
     - clk_d2
     - bit ``4i+s``: slot ``s`` of instance ``i`` carries a byte
   * - ``row_ready``
     - 1
     - in
     - clk_d2
     - the byte order takes the row at this edge
   * - ``lost_valid``
     - 1
     - out
     - clk_d2
     - lost event (overrun, alignment loss, deskew clear)
   * - ``lost_framer``
     - 2
     - out
     - clk_d2
     - bit f: the event concerns framer f
   * - ``aligned``
     - 2
     - out
     - clk_d2
     - framer f aligned
   * - ``overrun_increment``
     - 48
     - out
     - clk_1g
     - bits ``3n+2:3n``, ``n = 8f + i``: beats dropped in the last clk_d4 cycle, changes at clk_d4 edges
   * - ``align_loss_strobe``
     - 2
     - out
     - clk_d2
     - one clk_d4 cycle a loss, changes at clk_d4 edges

mcp_byte_order
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``clk_d2``, ``reset_align``
     - 1
     - in
     - clk_d2
     - clock and reset
   * - ``row_*``, ``lost_valid``, ``lost_framer``
     - as above
     - in, out
     - clk_d2
     - from mcp_deskew (``row_ready`` out)
   * - ``config_slots``, ``config_channels``
     - as above
     - in
     - clk_d4
     - mapping, enables, FCS types and engines
   * - ``engine_empty``
     - ENGINES
     - in
     - clk_d2, clk_d4
     - engine ``e`` holds no word in its feed queue, pipeline or queue-manager input
   * - ``word_valid``
     - ENGINES
     - out
     - clk_d2
     - a feed word for engine ``e``
   * - ``word_data``
     - 64 x ENGINES
     - out
     - clk_d2
     - bytes, byte 0 in bits 7:0
   * - ``word_count``
     - 4 x ENGINES
     - out
     - clk_d2
     - 0 to 8
   * - ``word_channel``
     - 5 x ENGINES
     - out
     - clk_d2
     - channel
   * - ``word_lost``
     - ENGINES
     - out
     - clk_d2
     - lost word
   * - ``word_fcs32``
     - ENGINES
     - out
     - clk_d2
     - FCS type of the word's channel when its row was taken
   * - ``word_ready``
     - ENGINES
     - in
     - clk_d2
     - feed queue ``e`` takes the word at this edge

mcp_engine_feed (one an engine)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``clk_d2``, ``feed_clear_d2``, ``feed_drop``
     - 1
     - in
     - clk_d2
     - write clock, clear, drop
   * - ``clk_d4``, ``feed_clear_d4``
     - 1
     - in
     - clk_d4
     - read clock and clear
   * - ``word_valid``, ``word_data``, ``word_count``, ``word_channel``, ``word_lost``, ``word_fcs32``
     - 1, 64, 4, 5, 1, 1
     - in
     - clk_d2
     - feed word
   * - ``queue_empty``
     - 1
     - out
     - clk_d2
     - no word queued, as the writer sees it
   * - ``word_ready``
     - 1
     - out
     - clk_d2
     - queue not full as the writer sees it (high while dropping)
   * - ``head_valid``
     - 1
     - out
     - clk_d4
     - a word is queued
   * - ``head_data``, ``head_count``, ``head_channel``, ``head_lost``, ``head_fcs32``
     - 64, 4, 5, 1, 1
     - out
     - clk_d4
     - oldest word
   * - ``head_take``
     - 1
     - in
     - clk_d4
     - the engine takes the oldest word at this edge

mcp_delineator (one an engine)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``clk_d4``, ``reset_frame``, ``test_enable``
     - 1
     - in
     - clk_d4
     - clock, reset, gate test enable
   * - ``head_*``, ``head_take``
     - as above
     - in, out
     - clk_d4
     - from the engine's feed queue
   * - ``config_max_length``
     - 16
     - in
     - clk_d4
     - maximum length
   * - ``context_*``
     - 1 set
     - out, in
     - clk_d4
     - ``mcp_context_ram`` ports
   * - ``record_valid``
     - 2
     - out
     - clk_d4
     - record 0 (closing segment) and record 1 (opening segment)
   * - ``record_channel``
     - 5
     - out
     - clk_d4
     - channel of both records
   * - ``record_data``
     - 128
     - out
     - clk_d4
     - record ``r`` in bits ``64r+63:64r``
   * - ``record_count``
     - 8
     - out
     - clk_d4
     - bits ``4r+3:4r``, 0 to 8
   * - ``record_sof``, ``record_eof``
     - 2, 2
     - out
     - clk_d4
     - start and end flags a record
   * - ``record_status``
     - 6
     - out
     - clk_d4
     - bits ``3r+2:3r``, valid with eof
   * - ``record_ready``
     - 1
     - in
     - clk_d4
     - queue manager input can take the next word's records
   * - ``drop_length``
     - 3
     - out
     - clk_d4
     - short frames dropped by this word (0 to 4), added to ``LENGTH``
   * - ``drop_abort``
     - 2
     - out
     - clk_d4
     - aborted frames dropped by this word (0 to 3), added to ``ABORTS``
   * - ``drop_channel``
     - 5
     - out
     - clk_d4
     - channel of both counts. The counts are one-cycle pulses, never repeated while the pipeline stalls
   * - ``sweep_done``
     - 1
     - out
     - clk_d4
     - context sweep ended
   * - ``pipeline_empty``
     - 1
     - out
     - clk_d4
     - no word in stages 1 to 4

mcp_queue_manager
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``clk_d4``, ``reset_frame``, ``test_enable``
     - 1
     - in
     - clk_d4
     - clock, reset, gate test enable
   * - ``record_*``
     - x ENGINES
     - in, out
     - clk_d4
     - the record ports of every engine, concatenated, engine 0 in the low bits
   * - ``frame_ram0_*``, ``frame_ram1_*``, ``descriptor_*``
     - 3 sets
     - out, in
     - clk_d4
     - memory ports
   * - ``egress_valid``
     - 1
     - out
     - clk_d4
     - a frame word for the port (uses one credit)
   * - ``egress_data``
     - 64
     - out
     - clk_d4
     - bytes, byte 0 in bits 7:0, unused bytes zero
   * - ``egress_channel``, ``egress_sof``, ``egress_eof``, ``egress_bytes``, ``egress_status``
     - 5, 1, 1, 3, 3
     - out
     - clk_d4
     - as the top egress outputs
   * - ``egress_credit``
     - 1
     - in
     - clk_d4
     - the port freed a frame queue entry
   * - ``buffer_drop_strobe``, ``buffer_drop_channel``
     - 1, 5
     - out
     - clk_d4
     - frame dropped with no page for its first word
   * - ``sweep_done``
     - 1
     - out
     - clk_d4
     - free list sweep ended

mcp_mgmt_port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``clk_d4``, ``reset_d4``, ``reset_frame``, ``test_enable``
     - 1
     - in
     - clk_d4
     - clock, ``rst_n`` reset, frame reset, gate test enable
   * - ``phase_set``
     - 1
     - in
     - clk_1g
     - port enable
   * - ``mgmt_in_*``, ``mgmt_out_*``
     - as top
     - in, out
     - clk_d4
     - top management ports
   * - ``egress_*``
     - as above
     - in, out
     - clk_d4
     - from mcp_queue_manager (``egress_credit`` out)
   * - ``config_*``
     - as above
     - out
     - clk_d4
     - configuration vectors
   * - ``slice_tags``, ``aligned``, ``frame_sweep_done``
     - 24, 2, 1
     - in
     - clk_1g, clk_d2, clk_d4
     - status
   * - ``overrun_increment``, ``align_loss_strobe``
     - 48, 2
     - in
     - clk_1g, clk_d2
     - counter increments, stable between clk_d4 edges
   * - ``drop_length``, ``drop_abort``, ``drop_channel``
     - 3, 2, 5 x ENGINES
     - in
     - clk_d4
     - engine drop counts, engine 0 in the low bits, added to ``LENGTH`` and ``ABORTS`` of the channel
   * - ``buffer_drop_strobe``, ``buffer_drop_channel``
     - 1, 5
     - in
     - clk_d4
     - queue manager drops

Memory and cell wrappers
~~~~~~~~~~~~~~~~~~~~~~~~

Read data appears after the edge that takes the read. Each wrapper holds one kit macro or cell and nothing else.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - wrapper
     - kit cell
     - ports
   * - ``mcp_deskew_ram``
     - fakeregfile_128x64
     - ``write_clk``, ``write_enable``, ``write_address[6:0]``, ``write_data[63:0]``, ``read_clk``,
       ``read_enable``, ``read_address[6:0]``, ``read_data[63:0]`` (whole-word writes, the bit mask is tied high)
   * - ``mcp_frame_ram``
     - fakeram_256x64
     - ``clk``, ``enable``, ``write_enable``, ``address[7:0]``, ``write_data[63:0]``, ``read_data[63:0]``
   * - ``mcp_context_ram``
     - fakeram7_64x256
     - ``clk``, ``enable``, ``write_enable``, ``address[5:0]``, ``write_data[255:0]``, ``read_data[255:0]``
   * - ``mcp_descriptor_ram``
     - fakeram7_256x32
     - ``clk``, ``enable``, ``write_enable``, ``address[7:0]``, ``write_data[31:0]``, ``read_data[31:0]``
   * - ``mcp_clock_gate``
     - ICGx1_ASAP7_75t_R
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
   * - ``mcp_clock_mux``
     - AO22 cell
     - ``clk_func`` (clk_1g), ``clk_test`` (scan_clk), ``select`` (1 picks ``clk_test``), ``clk_out``

A unit's memory ports in the tables above (``ram_*``, ``context_*``, ``frame_ram0_*``, ``frame_ram1_*``,
``descriptor_*``) carry the wrapper's ports without its clocks, with the wrapper's port name after the prefix.

Special cases
-------------

Tap rate
~~~~~~~~

A slice of OTUCn sends one overhead row about every 290 ns (a frame of 4 rows in about 1.16 us), and a FlexO instance
one beat a frame, far less often. The rule that the framers keep is a spacing of at least 4 clk_1g cycles between two
beats of one framer on one instance. With one macro write a cycle and at most two arrivals in 4 cycles, the holding
queue holds at most one waiting beat, so two entries leave one spare. The testbench drives both taps at this limit, in
the same cycles and with drifting phases. A violation drops beats as an overrun (interface, section Tap rate rule).

Other special cases
~~~~~~~~~~~~~~~~~~~

* A div_sync during traffic holds the management port for at most 24 clk_1g cycles and loses no word or command. The
  engines, queues and taps run on through the pause, and their divided cycles are only stretched.
* A configuration write that changes a slot while its channel carries a frame gives that frame bytes from the new
  slot. The frame normally ends with status 1. Disabling the channel first ends the frame with status 4.
* A frame soft reset never drops a response, never removes a word offered on the egress, and ends every frame started
  on the egress with status 6. Frames that had not started on the egress are dropped silently.
* Overruns and alignment losses end the open frames of all channels of the framer with status 4, even those channels
  whose instance did not overrun, because the framer's alignment restarts.
* The egress scheduler never sends the held newest word of a channel before the next record of that channel with
  bytes is at the queue manager's input, so a slow channel's last word waits until its frame ends or its next word
  arrives.
