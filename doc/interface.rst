Silverfish-DFI interface
========================

The imager has four functional interfaces and the test ports. The channelizer sends voltages on a
credit-based link at the west edge, the packetizer takes finished images from a valid/ready
stream at the east edge, and the station's sync pulse and an APB4 slave enter at the north edge.
Everything here is seen at the ports of ``silverfish`` or of ``lane``, and a testbench can be
written from it alone.

Every input is sampled by a register at its pin and every output comes straight from a register.
We number the rising edges of the port's clock. A signal launched at edge e is high in cycle e and
is sampled at edge e + 1. The latencies that a testbench checks are collected in
`Timing relations`_, and each appears only there.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 58

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low
   * - ``ing_valid``
     - in
     - 1
     - ``clk``
     - a beat is on the link in this cycle
   * - ``ing_first``
     - in
     - 1
     - ``clk``
     - the beat is beat 0 of a snapshot
   * - ``ing_tag``
     - in
     - 8
     - ``clk``
     - channel tag of the beat
   * - ``ing_data``
     - in
     - 64
     - ``clk``
     - eight antenna voltages (see `Beats`_)
   * - ``ing_credit``
     - out
     - 1
     - ``clk``
     - each cycle high returns one credit
   * - ``rd_valid``
     - out
     - 1
     - ``clk``
     - a readout word is offered
   * - ``rd_last``
     - out
     - 1
     - ``clk``
     - with ``rd_valid``, the last word of a packet
   * - ``rd_data``
     - out
     - 64
     - ``clk``
     - readout word
   * - ``rd_ready``
     - in
     - 1
     - ``clk``
     - the packetizer takes the word
   * - ``snap_sync``
     - in
     - 1
     - ``clk``
     - snapshot sync
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - APB4 control
   * - ``paddr``
     - in
     - 16
     - ``pclk``
     - byte address
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``pstrb``
     - in
     - 4
     - ``pclk``
     - write strobes
   * - ``pprot``
     - in
     - 3
     - ``pclk``
     - ignored, any value accepted
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data, 0 on writes and errors
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - access complete
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - with ``pready``, the access was refused
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - both 0 in functional mode, both 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 35
     -
     - bit 4l + c is chain c of lane l, bits 32 and 33 the top chains on ``clk``, bit 34 the
       top chain on ``pclk``

``prdata`` and ``pslverr`` are 0 whenever ``pready`` is 0. The ``scan_out`` values have no
meaning in functional mode.

Ingest link
-----------

Beats
~~~~~

A snapshot of one channel is 32 beats, each carrying eight antennas. Beat b holds antennas 8b to
8b + 7, and only beat 0 has ``ing_first`` = 1. The tag is on every beat. ``ing_first``,
``ing_tag`` and ``ing_data`` are ignored in cycles with ``ing_valid`` = 0.

==================  =====================================================
``ing_data`` bits   contents
==================  =====================================================
[8k+3 : 8k]         I of antenna 8b + k, 4-bit two's complement (k = 0 to 7)
[8k+7 : 8k+4]       Q of antenna 8b + k, 4-bit two's complement
==================  =====================================================

Beats of different channels may interleave in any order. The beats of one channel's snapshot
come in order.

Credits
~~~~~~~

The link has exactly 8 credits. The channelizer may launch one beat for each credit it holds, at
most one per cycle. A credit may be spent at the edge that samples it. Each cycle with
``ing_credit`` = 1 returns one credit. A beat sent without a credit has no defined effect.

After the core reset ends, the imager holds the link for 64 cycles and then sends the 8 initial
credits in 8 consecutive cycles. Beats that arrive while the core is in reset are ignored and
earn no credit.

Every beat the imager accepts earns one credit, which comes back in one of two ways:

- Fresh. The credit returns at the fixed fresh-credit latency. This is the case for a beat that
  its lane writes with at least 8 words free after the write, for a beat that no running lane
  takes, and for a beat that a lane drops.
- Withheld. A beat written with fewer than 8 words free after the write has its credit withheld
  by the lane. The lane releases one withheld credit per cycle while it holds any and has at
  least 8 free words.

Released credits and the initial credits are owed credits at the top, counted from 0 to 8. In
every cycle the imager sends the fresh credit if there is one, and otherwise one owed credit if
any is counted. Releases from several lanes in one cycle are all counted. Owed credits have no
fixed latency. A credit is never lost or duplicated, so the channelizer never holds more than 8,
and an idle link gives all 8 back within the idle bound of `Timing relations`_.

The free words of a lane are

   free = 256 - 32 x (complete snapshots waiting or streaming) - (beats written to the open
   snapshot).

A slot's 32 words are not reserved when the snapshot opens. They are freed when the stream has
read the snapshot for its last segment, or when the snapshot is discarded. Complete snapshots
stream in the order in which they completed, back to back while any is waiting.

Steering and framing
~~~~~~~~~~~~~~~~~~~~

Lane l takes a beat when it is running and its ``LANE_CTRL`` channel equals ``ing_tag``. At most
one lane can match, because ``LANE_CTRL`` refuses two running lanes on one channel. A beat that
no running lane takes is dropped and counted in ``DROPPED_BEATS``.

A lane frames its beats as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - beat
     - action
     - ``FRAMING_ERRORS``
   * - first, no snapshot open, a slot free
     - opens a snapshot and writes beat 0
     -
   * - not first, snapshot open
     - writes the next beat, and the 32nd completes the snapshot
     -
   * - first, snapshot open
     - discards the open snapshot and frees its words, then opens a new one with this beat
     - + 1
   * - not first, no snapshot open
     - dropped, credit fresh
     - + 1
   * - first, all 8 slots hold complete snapshots
     - dropped, credit fresh (cannot happen while the credit rule is kept)
     - + 1

Starting and stopping a lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane starts and stops with the run bit of its ``LANE_CTRL``.

- Stop. The lane discards its waiting snapshots, the open one and the one being streamed, and
  discards its open image. An image that is already ready stays and is read out. A closed image
  whose last pixel writes have not yet retired also stays and becomes ready. All 256 words become
  free and the lane releases all its withheld credits. From the stop on, the lane's beats
  are dropped by steering. A beat that was already on its way to the lane is dropped by the lane
  with a fresh credit and is not counted anywhere.
- Start. The lane has no open image, so the first snapshot it streams starts a new image and
  writes. Every beat that steering registers after the start reaches the lane while the lane sees
  itself running. A snapshot whose first beat came before the start is not received, and its
  later beats are framing errors.

A beat that reaches ``in_reg`` after the ``LANE_CTRL`` access has completed on APB sees the new
state.

Sync and integrations
---------------------

The top keeps a 16-bit integration number, 0 after core reset, which wraps. Every edge that
samples ``snap_sync`` high requests a sync. A request sampled at edge e is applied to the first
beat with ``ing_first`` = 1 and ``ing_tag`` equal to ``ROUND_START`` that ``in_reg`` samples at
edge e + 1 or later, whether or not a running lane takes that beat. The number is incremented
once, that beat carries the new number, and so does every later first beat of any channel.
Requests waiting for the same beat are merged into one increment. A one-cycle pulse is enough.

Each snapshot belongs to the integration number of its first beat. A lane starts a new image when
its stream begins a snapshot whose number differs from that of the open image, or when it has no
open image (after reset, after a start, after a stop). The first snapshot of an image writes its
pixels, and later snapshots add to them. A discarded snapshot therefore never joins two
integrations.

When a new image starts, the open image closes. It becomes ready once its last pixel write has
retired and the other bank is free. If the other bank still holds an image that is ready or being
read out, the stream waits before the new snapshot until that image's readout is done, and
``STALLS`` counts one event. Note that an image closes only when the lane streams the first
snapshot of a later integration, so the last integration of a run stays open and is never read
out.

The pixel values, the power shift and the saturation rules are defined in :doc:`fixed_point`.

Readout stream
--------------

The readout serves the lanes that have a ready image in round-robin order, starting after the
lane it served last (lane 0 first after reset). For each it sends one packet of 513 words:

- the header word,
- data words 0 to 511, where word j holds pixel 2j in bits [31:0] and pixel 2j + 1 in bits
  [63:32], each an unsigned 32-bit power,
- ``rd_last`` = 1 with data word 511 only.

==========  ===========================================================
bits        header field
==========  ===========================================================
[2:0]       lane
[7:3]       0
[15:8]      channel, the lane's ``LANE_CTRL`` channel when the packet starts
[31:16]     integration number of the image
[47:32]     snapshots integrated, modulo 2\ :sup:`16`
[55:48]     flags, bit 0 set when any power or pixel sum saturated, others 0
[63:56]     0xA5
==========  ===========================================================

A word moves at an edge where ``rd_valid`` and ``rd_ready`` are both 1. While ``rd_valid`` is 1
and ``rd_ready`` is 0, ``rd_valid``, ``rd_last`` and ``rd_data`` hold. ``rd_valid`` may be 0
between words of a packet and between packets. ``rd_ready`` may be 0 at any time. The channel in
the header is read when the packet starts, so a ready image of a lane whose channel was changed
after its stop carries the new channel.

APB registers
-------------

The slave follows APB4. ``pready`` stays 0 until the core has answered, and the number of wait
states is bounded as in `Timing relations`_ but otherwise not fixed. A write with ``pslverr`` = 1
has no effect, except a table write cut by ``rst_n`` (see `Resets`_), and a read with
``pslverr`` = 1 returns 0. ``pstrb`` is ignored on reads. Bits not listed read 0 and are ignored
on writes. Every access sees the effect of every access completed before it.

.. list-table::
   :header-rows: 1
   :widths: 22 18 8 14 38

   * - byte address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x53464931
     - "SFI1"
   * - 0x0004
     - ``CONFIG``
     - RW
     - 0
     - [7:0] ``ROUND_START`` channel
   * - 0x0008
     - ``DROPPED_BEATS``
     - RO
     - 0
     - beats that no running lane took, 32 bits, saturating
   * - 0x000C
     - ``INTEGRATION``
     - RO
     - 0
     - [15:0] integration number, [16] sync requested and not yet applied
   * - 0x0040 + 4l
     - ``LANE_CTRL[l]``
     - RW
     - 0
     - [7:0] channel, [8] run, [13:9] power right shift (0 to 31)
   * - 0x1000 x (l + 1) + 4w
     - lane l, word w
     - lane
     - lane
     - the lane register window of lane l (l = 0 to 7, w = 0 to 63)
   * - 0x9000 + 4w
     - broadcast, word w
     - WO
     -
     - writes word w of every lane at once, for loading identical tables

A ``LANE_CTRL`` write is refused when it would leave two running lanes with the same channel, or
when it changes the channel of a lane that stays running. Writing the shift of a running lane is
accepted, but the pixels of the open image then mix both shifts from a point that is not
specified. A testbench changes the shift only while the lane is stopped.

A broadcast write needs every lane stopped. Otherwise it is refused and no lane is written.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - ``pslverr`` = 1 when
     - notes
   * - the address is no register above, or ``paddr[1:0]`` is not 0
     - includes the undefined words of the lane window
   * - a write to ``ID``, ``DROPPED_BEATS`` or ``INTEGRATION``
     -
   * - a write with ``pstrb`` other than 4'hF
     - any writable register, lane window or broadcast
   * - a ``LANE_CTRL`` write as refused above
     - two running lanes on one channel, or a channel change while running
   * - a lane window access that the lane refuses
     - see `Lane register window`_
   * - any broadcast read, a broadcast write while a lane runs, or a broadcast write that the
       lanes refuse
     -
   * - any access while the bridge sees the core in reset
     - answered in the first cycle of the access phase, with no wait state

Lane register window
~~~~~~~~~~~~~~~~~~~~

Word w of the window is at lane address ``cfg_addr`` = w. Every register resets to 0.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 60

   * - word
     - name
     - access
     - fields
   * - 0x00
     - ``LANE_STATUS``
     - RO
     - [0] running, [1] image ready, [2] image open, [6:3] complete snapshots waiting, [15:8]
       withheld credits. [6:3] does not count the snapshot at the head of the stream, which
       leaves the count when the stream's read-ahead begins it, also while the stream waits
       before it.
   * - 0x01
     - ``FRAMING_ERRORS``
     - RO
     - [15:0] count, saturating, cleared only by reset
   * - 0x02
     - ``STALLS``
     - RO
     - [15:0] stall events, saturating
   * - 0x03
     - ``SNAPSHOTS``
     - RO
     - [15:0] snapshots completed by the stream, wrapping
   * - 0x04
     - ``TABLE_INDEX``
     - RW
     - [7:0] antenna, incremented (wrapping) after each table commit
   * - 0x08 to 0x0B
     - ``GAIN_SEED_0`` to ``GAIN_SEED_3``
     - RW
     - staging of the 128-bit gain/seed entry, word i = bits [32i+31 : 32i]. Writing
       ``GAIN_SEED_3`` writes the entry to antenna ``TABLE_INDEX``, then increments it.
   * - 0x0C to 0x0D
     - ``STEP_0``, ``STEP_1``
     - RW
     - staging of the 64-bit step entry. Writing ``STEP_1`` writes the entry to antenna
       ``TABLE_INDEX``, then increments it.
   * - 0x0E
     - ``TABLE_READ``
     - WO
     - [0] = 0 loads ``GAIN_SEED_0`` to ``GAIN_SEED_3`` from the gain/seed table at
       ``TABLE_INDEX``, [0] = 1 loads ``STEP_0`` and ``STEP_1`` from the step table. No
       increment.

The lane refuses any access to words 0x04 to 0x0E while it runs, a write to words 0x00 to 0x03,
a read of word 0x0E, and any access to an undefined word (0x05 to 0x07, 0x0F to 0x3F). Both
tables share ``TABLE_INDEX``, so software loads the gain/seed entries and the step entries in two
passes and sets the index before each. A table write is complete when its access completes.

Table entries
~~~~~~~~~~~~~

The field layout of the 128-bit gain/seed entry and the 64-bit step entry, and the formats of
the fields, are given in :doc:`fixed_point` (Table words). The contents depend on
``PROCESSORS`` through S16, K and KW, and a testbench loads the set made for the built value.

Resets
------

Each reset must be held low for at least 16 cycles of its own clock with the clock running.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - ``rst_n`` alone
     - ``presetn`` alone
   * - registers and counters
     - every core register returns to its reset value, including the integration number and a
       requested sync
     - kept
   * - tables
     - keep their contents, because reset writes no SRAM. Staging words return to 0.
     - kept
   * - snapshots and images
     - buffered snapshots and every image, open or ready, are lost
     - kept, traffic goes on
   * - ingest link
     - beats are ignored and earn no credit, ``ing_credit`` is 0. After release the link
       restarts with the hold and the 8 initial credits.
     - unaffected
   * - readout
     - ``rd_valid`` is 0. A packet in progress ends without ``rd_last``, and the next packet
       after release is whole.
     - unaffected
   * - ``snap_sync``
     - ignored
     - unaffected
   * - APB
     - the bridge keeps running. An access answers with ``pslverr`` while the bridge sees the
       core in reset. An access in flight when the reset starts completes either normally or
       with ``pslverr``. A table write that ends with ``pslverr`` this way may still have been
       written. Around the start and the release, see `Timing relations`_.
     - ``presetn`` resets the master too, as in APB4, so the master ends any access when
       ``presetn`` falls. A write under way then is applied once, with its own address and
       data, or not at all. ``pready``, ``pslverr`` and ``prdata`` are 0 from the third
       ``pclk`` edge after ``presetn`` falls until the reset ends. An access that starts
       during the reset completes normally after it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - resource
     - requests
     - outcome
   * - voltage SRAMs of a lane
     - ingest write and stream read in one cycle
     - the write wins and the read is deferred. The read-ahead queue hides up to 32 consecutive
       writes (see `Timing relations`_).
   * - gain/seed and step tables
     - register window access and a running lane
     - refused with ``pslverr``, no effect
   * - image banks
     - pixel writes and readout reads
     - never meet. The readout reads only a ready bank. A new image that needs a bank still
       being read out stalls the stream.
   * - integration boundary
     - sync request and the round-start first beat
     - the request is latched and applied to the next round-start first beat, as in
       `Sync and integrations`_. Each lane swaps banks when it streams the first snapshot
       with the new number.
   * - ``ing_credit``
     - a fresh and an owed credit in one cycle
     - the fresh credit goes first, the owed one waits
   * - owed-credit count
     - releases from several lanes in one cycle
     - all counted
   * - ``LANE_CTRL``
     - two running lanes on one channel
     - refused with ``pslverr``
   * - steering
     - a stop and beats in flight to the lane
     - dropped by the lane, credits fresh
   * - APB
     - an access while the core is in reset
     - ``pslverr`` at once
   * - readout
     - several lanes ready
     - round robin as above

Timing relations
----------------

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - relation
     - value
   * - beat launched at edge 0 to its fresh credit sampled by the channelizer
     - edge 6 (fresh-credit latency 6 cycles)
   * - first edge that samples ``rst_n`` high to the launch of the first initial credit
     - at least 64 and at most 72 edges, of which the reset synchronizer takes 4
   * - ``rst_n`` high to the first ``snap_sync`` pulse that counts
     - a ``snap_sync`` pulse counts from the fifth edge that samples ``rst_n`` high. The reset
       synchronizer takes the first four.
   * - idle bound: the channelizer holds all 8 credits after the link has been idle, with every
       lane at 8 or more free words, for
     - 32 cycles
   * - APB wait, from the first cycle of the access phase or the end of ``presetn``, whichever
       is later, to ``pready``
     - at most 16 ``pclk`` cycles
   * - ``presetn`` high to refusals without wait states
     - an access whose setup phase starts within 6 ``pclk`` cycles may wait, within the bound,
       even when refused
   * - ``rst_n`` low to the core seen in reset by the bridge
     - an access that starts within 4 ``pclk`` cycles may complete normally or with
       ``pslverr``. Later ones are refused at once.
   * - ``rst_n`` high to the core seen out of reset by the bridge
     - an access that starts within 4 ``pclk`` cycles may complete with ``pslverr`` and no
       effect, or normally. Later accesses complete normally.
   * - lane: streaming time of one snapshot, back to back
     - ceil(1024/P) x 256 cycles, 65,536 at P = 4, while the lane receives at most 32 beats in
       any 64 cycles. Each further beat of a longer run adds up to one cycle.
   * - lane: ``vin_valid`` high in cycle t to ``vin_credit`` high
     - cycle t + 2
   * - lane: ``cfg_req`` high in cycle t to ``cfg_ack`` high
     - cycle t + 4, with the access complete
   * - lane: ``img_req`` high in cycle t to ``img_valid`` high
     - cycle t + 4
   * - lane: ``img_done`` high in cycle t to ``img_ready`` low
     - cycle t + 2

Lane ports
----------

The lane is hardened once and placed eight times. Its inputs are registered at the port and its
outputs come from flops. The top drives ``vin_data``, ``vin_first`` and ``sync_intg`` to every
lane and ``vin_valid`` only to the selected one.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 68

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top, active low
   * - ``vin_valid``
     - in
     - 1
     - a beat for this lane
   * - ``vin_first``
     - in
     - 1
     - beat 0 of a snapshot
   * - ``vin_data``
     - in
     - 64
     - beat, as ``ing_data``
   * - ``sync_intg``
     - in
     - 16
     - integration number, valid with ``vin_first``
   * - ``vin_credit``
     - out
     - 1
     - one-cycle pulse, one fresh credit
   * - ``vin_release``
     - out
     - 1
     - one-cycle pulse, one released credit, at most one per cycle
   * - ``cfg_run``
     - in
     - 1
     - level, the lane runs. Sampled with ``vin_valid``, so a beat is taken when ``cfg_run`` is
       high in its cycle.
   * - ``cfg_shift``
     - in
     - 5
     - level, power right shift
   * - ``cfg_req``
     - in
     - 1
     - one-cycle request for a window access, at most one outstanding
   * - ``cfg_write``
     - in
     - 1
     - with ``cfg_req``, a write
   * - ``cfg_addr``
     - in
     - 6
     - with ``cfg_req``, window word
   * - ``cfg_wdata``
     - in
     - 32
     - with ``cfg_req``, write data
   * - ``cfg_ack``
     - out
     - 1
     - one-cycle answer to ``cfg_req``
   * - ``cfg_error``
     - out
     - 1
     - with ``cfg_ack``, the access was refused
   * - ``cfg_rdata``
     - out
     - 32
     - with ``cfg_ack``, read data, 0 on writes and refusals
   * - ``img_ready``
     - out
     - 1
     - level, a finished image waits for readout
   * - ``img_intg``
     - out
     - 16
     - its integration number, valid with ``img_ready``
   * - ``img_count``
     - out
     - 16
     - snapshots integrated into it, valid with ``img_ready``
   * - ``img_flags``
     - out
     - 8
     - header flags, valid with ``img_ready``
   * - ``img_req``
     - in
     - 1
     - read of one image word, at most one per cycle
   * - ``img_addr``
     - in
     - 9
     - with ``img_req``, data word 0 to 511, read in any order and any number of times
   * - ``img_done``
     - in
     - 1
     - one-cycle pulse, the readout of the ready image is complete and its bank is free
   * - ``img_valid``
     - out
     - 1
     - read data valid
   * - ``img_data``
     - out
     - 64
     - with ``img_valid``, the data word
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the lane's four chains
