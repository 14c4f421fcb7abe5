Silverfish-DFI specification
============================

Silverfish-DFI is the direct Fourier imager of a station-beam imaging chip. It takes the 4-bit
complex voltages of 256 antennas for eight fine channels from the channelizer, forms a 32 x 32
pixel sky image for each channel, and integrates pixel power until the station's snapshot sync
closes the integration. Each channel is steered to one of eight identical lanes. Finished images
leave on a 64-bit stream to the packetizer, and a 32-bit APB4 slave holds the configuration and
the calibration tables.

We build it in ASAP7 for 930 ps (1.075 GHz). A timing ECO on the frozen netlist takes it to
897 ps (1.115 GHz) for the next stepping, which clocks the imager from the channelizer's PLL.
A second timing ECO on the same base gives a faster speed grade at 860 ps (1.163 GHz). All three
are delivered. What is seen at the ports is specified in :doc:`interface`, the
number formats and the error budget in :doc:`fixed_point`, and what the chip around the imager
must provide in :doc:`integration`.

Levels and clocks
-----------------

The design has two levels. The lane is one hardened master that the top places eight times, so
every fix inside the lane must hold in all eight placements.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - level
     - module and instances
     - contents
   * - top
     - ``silverfish``
     - ingest and steering, credit return, sync, APB bridge and configuration registers,
       readout, and the lanes ``u_lane0`` to ``u_lane7``. About 12,000 cells. Routes on M1 to
       M7, supply mesh up to M9.
   * - lane
     - ``lane #(PROCESSORS)``
     - voltage buffer, tables, front end, processor array, power unit, image banks and control.
       About 26,000 cells and nine macros. Routes on M1 to M5.

``PROCESSORS`` (P) is 4 in the built design. Values from 3 to 6 are accepted, and the model and
the RTL support all of them. The whole imager has about 220,000 cells (8 x 26,000 + 12,000) and
72 macros.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - clock
     - period
     - reach
   * - ``clk``
     - 930 ps, 897 ps after the ECO, 860 ps in the faster grade, 10 ns in scan shift
     - every core register at both levels and every SRAM
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - APB bridge only

Timing is closed at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF. The clock uncertainty is
30 ps for setup and 8 ps for hold. Every RTL path is pipelined for 897 ps to leave the ECO little
to do.

Resets and modes
~~~~~~~~~~~~~~~~

``rst_n`` and ``presetn`` are active low. Each passes through a ``reset_sync`` wrapper on its own
clock: two flops with asynchronous clear, a mux that selects the raw pin when ``test_mode`` is
high, and two ordinary flops that give the clocked reset (``core_rst_n`` and ``apb_rst_n``). The
two ordinary flops make the assertion synchronous as well as the release. Without them, an
asynchronous assertion would reach the synchronous-reset flops at different times within a cycle.
They also delay the assertion. The APB bridge and the core registers run on for two edges after
their reset pin falls and enter reset at the third.

Every other flop has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous
reset. The reset to the lanes is pipelined through the central channel like the other lane-bound
signals, with the same number of stages to every lane, and each lane registers it once at its
port.

``presetn`` also resets the APB master, which may clear ``psel`` and ``pwdata`` while the bridge
still runs. The bridge therefore stops loading its address, write data, write flag and strobe
registers at the edge that raises ``req`` and holds them until ``req`` falls. A request thus
carries the pin values sampled together with the ``psel`` that started it.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - mode
     - case analysis
     - use
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - operation at 930 ps (897 ps after the ECO, 860 ps in the faster grade)
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - scan shift, ``clk`` and ``pclk`` at 10 ns

Top-level pipeline
------------------

Ingest and credit return
~~~~~~~~~~~~~~~~~~~~~~~~

A beat carries eight antennas of one channel with its 8-bit tag. The ingest path and the credit
path form one loop of six clock edges, numbered from the edge at which the channelizer launches
the beat.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - edge
     - register
     - action
   * - 0
     - channelizer
     - launches the beat
   * - 1
     - ``ing_*_q`` (in_reg, ``u_ingest``)
     - captures the link at the west pins
   * - 2
     - ``steer_*_q`` (steer_reg)
     - compares the tag with the channel of every running lane and registers the beat with a
       one-hot lane select. Applies a pending sync. A beat that matches no running lane is
       dropped and counted.
   * - 3
     - ``*_port_q`` in every lane
     - registers the beat at the lane port, with ``vin_valid`` high only in the selected lane
   * - 4
     - voltage SRAMs and ``vin_credit`` flop
     - writes the beat, and sets the fresh credit unless the lane withholds it. A dropped
       beat's credit passes two registers after steer_reg and arrives at the same depth.
   * - 5
     - ``credit_q`` (``u_credit``)
     - takes the OR of the fresh credits, or else one owed credit, and drives ``ing_credit``
   * - 6
     - channelizer
     - samples the credit

At most one beat enters per cycle. At most one fresh credit therefore exists per cycle, and the
OR never merges two. Credits released by back-pressured or stopped lanes, and the eight initial
credits, never share the OR. They go through the owed-credit counter beside ``credit_q``, fed by one
release line per lane, and are sent in cycles without a fresh credit. The rules as seen at the
pins are in :doc:`interface`.

in_reg stands beside the west pins and steer_reg in a box on the channel's axis midway between
those pins and the ``vin_*`` pins of the farthest lanes (``u_lane3`` and ``u_lane7``), so the
beat has one cycle for about 300 um from in_reg to steer_reg, with the tag compare, and one for
about 300 um from steer_reg to the farthest lane's port register. Left to the placer, steer_reg
sat 108 to 260 um from the west edge, and the beat had one cycle for about 450 um to ``u_lane3``
(572 ps of wire and repeaters at SS on top 15). The return from a lane's ``vin_credit`` flop to
``credit_q`` is also one cycle. It closes only if every top sink shares one latency target (see
`Clocking`_), and then with room: flat timing of the 860 ps trial on the released base read
+178 ps of setup at SS from ``u_lane3`` and +191 ps from ``u_lane7``, and ``credit_q`` met its
output budget by +29.6 ps (``runs/grade_860.rst``). ``credit_q`` must be clocked with the port
registers, but it may sit east of the west strip in the central channel, because its output has
35% of the period to reach the pin.

Configuration and sync
~~~~~~~~~~~~~~~~~~~~~~

The APB bridge sits at the north end of the west strip on ``pclk``. A request crosses to ``clk``
by a four-phase handshake through ``sync_cell`` instances, with address, write data, write flag
and strobes held stable while the request is high. The core side holds every configuration
register and drives the lane configuration bus (``cfg_*``) along the central channel. The bus
has the same number of stages to every lane, and ``cfg_run`` has the same depth as ``cfg_req``,
so an access always sees the lane state that earlier accesses left.

A new run bit reaches the lane port in no more stages than a beat takes from steer_reg to the
lane's buffer write. A started lane therefore never receives a beat before it knows it is
running.

``snap_sync`` is registered at the north-west pin and latched as ``sync_pending``. The top keeps
the 16-bit integration number ``intg``. The pending sync is applied at steer_reg to the next first
beat of the round-start channel, and every first beat carries ``intg`` to the lanes on
``sync_intg``. All lanes thus change integration at the same time sample, wherever the pulse falls
in the ingest round.

Readout
~~~~~~~

The readout unit in the east strip serves the lanes with a finished image in round-robin order.
It sends ``img_req`` and ``img_addr`` along the central channel, and the lane data returns on a
registered chain with one stage per lane column. The return latency therefore differs by column. To
keep packets apart on that chain, the unit starts a packet only after every read of the previous
one has returned, and it registers the picked lane's header in a cycle of its own, because the
lanes' status registers lie along the channel. Both cost about 11 cycles per 513-word packet. It
issues a read only when its output FIFO has room for every read in flight, and ``rd_ready`` can
stop the stream at any word. The core reset is registered once more in the east strip for the
readout's own registers.

Lane pipeline
-------------

A lane processes one snapshot at a time. The 1,024 pixels are taken in segments of P consecutive
pixels in raster order (n = 32 x row + column), and for every segment all 256 antennas stream
through the array, one antenna per cycle. A snapshot therefore takes ceil(1024/P) x 256 cycles.
The stream runs without a gap across segments and snapshots while the next snapshot is complete
in the buffer and the lane receives at most 32 beats in any 64 cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - function
   * - port registers
     - ``*_port_q`` on every input, within a few microns of the pins. Beats reach them at
       edge 3.
   * - voltage buffer
     - eight 32-word slots in ``u_volt_lo`` (antennas 0 to 3 of a beat) and ``u_volt_hi``
       (antennas 4 to 7), address slot x 32 + beat. The ingest write has priority. The stream
       reads eight antennas per access into a read-ahead queue that covers a run of 32
       consecutive writes. A longer run delays the stream by up to one cycle for each further
       beat. Once the queue is empty, a lane that receives a beat in every cycle does not stream
       until the run ends.
   * - stream control
     - slot bookkeeping, segment and antenna counters, table and phasor reads, and the segment
       flags
   * - front end
     - gain multiply w = g x v, then seed multiply x = w x Z with the antenna's running phasor
       Z. Computes the next Z and writes it back to the register file.
   * - processor array
     - P pixel processors in a line (see below)
   * - power unit
     - I\ :sup:`2` + Q\ :sup:`2`, right shift by ``cfg_shift``, saturation to 32 bits, and the
       read-modify-write into the image bank that the flags name
   * - image store
     - two banks of two 256 x 64 SRAMs. One bank accumulates while the other is read out.
   * - control
     - bank swap, framing, credit and release logic, counters, register window, clock gate
       enables

SRAM read data arrives 218 ps after the clock in the typical view, 240 ps with the 10% derate,
so read data is registered before any logic uses it.

Segment flags travel with the data through the front end, the array and the power unit. They are
the first and last antenna, the segment start pixel, the row-start positions, the valid mask, the
image bank and the write-or-add bit. The valid mask clears the slots past pixel 1023 in the last
segment when P does not divide 1,024, and the power unit writes no invalid slot. Because the bank
and the write bit travel with each segment, results still in flight from one snapshot land in
the bank of that snapshot after the stream has moved to the next image.

Pixels n and n + 2 share an image word, and two results of one segment can fall in the same word
(at P = 4, the first and third pixel of every segment, and the second and fourth). The power unit keeps both updates, and
the second read of a word returns the first write.

A new image starts when the stream begins a snapshot whose integration number differs from the
open image's, or when the lane has no open image. The first snapshot of an image writes its
pixels and later ones add. The closed image is flagged for readout only after its last power
write has retired. The rules at the ports are in :doc:`interface`.

Processor array
~~~~~~~~~~~~~~~

Processor k adds its phasor into its pixel's 24-bit accumulators and passes the phasor to
processor k + 1, rotated by the antenna's 10-bit step C, or by W where the next pixel starts a
row. Data, steps and segment flags all move from neighbor to neighbor, and nothing is broadcast.
This is the locally recursive form of the matrix-vector product in "Towards real time
implementation of reconstructive signal processing algorithms using systolic arrays
coprocessors", Section 2, where the operand that a direct mapping would broadcast to every
processor is passed through each neighbor instead. No net spans the array and no driver grows
with P. This matters in a lane that is dense with multipliers and surrounded by nine macros.

At the last antenna of a segment each processor moves its sums into a result register, and the
results shift out along the array to the power unit while the next segment accumulates.

Phasor recursion
~~~~~~~~~~~~~~~~

For antenna a the phasor of pixel (row, column) is the phasor of pixel 0 times
C\ :sup:`column` times R\ :sup:`row`, where C is the column step and R the row step. The lane never evaluates powers at
run time. The tables hold the products it needs:

- S0, the exact phasor at pixel 0, and S16, the exact phasor at the first segment start at or
  after pixel 512 (row 16).
- K = C\ :sup:`P`, the step from one segment start to the next in the same row, and
  KW = C\ :sup:`P-32` x R, the step when it crosses a row end.
- C, the step to the next pixel, and W = C\ :sup:`-31` x R, the step to the first pixel of the
  next row.

Z is the phasor at the first pixel of the current segment. It is reloaded from S0 at segment 0
and from S16 at segment ceil(512/P), and otherwise stepped by K or KW. Inside a segment the array
steps by C or W. The 16-bit recursion therefore runs at most ceil(512/P) - 1 steps between reloads, and the 10-bit recursion at most P - 1 steps. The W logic is left out by the parameter at
P = 4, where no segment crosses a row.

S16, K and KW depend on P, and the tables are generated for the built value. The formats, the
rounding of every product, the step counts for each P and the error against a floating-point DFT
are given in :doc:`fixed_point`.

Memories
--------

Every macro is behind an RTL wrapper, and every wrapper gates its macro clock on the access
enable with a ``clock_gate`` instance.

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 42

   * - instances
     - macro
     - size (um)
     - contents
   * - ``u_volt_lo``, ``u_volt_hi``
     - fakeram7_256x32
     - 8.36 x 42.0
     - voltage buffer, eight snapshots
   * - ``u_gain_seed``
     - fakeram_256x128
     - 16.72 x 84.0
     - g, S0, S16, C and W per antenna
   * - ``u_step``
     - fakeram_256x64
     - 16.72 x 42.0
     - K and KW per antenna
   * - ``u_phasor``
     - fakeregfile_128x64
     - 8.36 x 33.6
     - running phasors Z, two antennas per word, separate read and write ports
   * - ``u_image0`` to ``u_image3``
     - fakeram_256x64
     - 16.72 x 42.0
     - image bank b in ``u_image{2b}`` (even pixels) and ``u_image{2b+1}`` (odd pixels), two
       pixels per word

Pixel n of a bank is in SRAM n mod 2, word n / 4 (rounded down), half (n / 2) mod 2. The tables
are written through the register window only while the lane is stopped, and read by the stream
only while it runs. The two never meet. The power unit writes only the accumulating bank and
the readout reads only the finished one. The register file writes Z back 256 cycles before the
same antenna is read again.

The fakeram Liberty views are typical only. Their timing gets the 10% derate, and every figure
that rests on them is an estimate. The register file's shipped Verilog model has the wrong ports,
so the project keeps its own model with the pin names of the LEF. The fakeram models OR the write
data into the array, and sign-off simulates a corrected model.

Floorplan
---------

Top
~~~

The top is a 2:1 rectangle in the slot between the channelizer (west) and the packetizer (east).
The lanes stand in two rows of four around a central horizontal channel. Lanes 0 to 3 form the
south row in R0, lanes 4 to 7 the north row mirrored about the x axis (MX). The port edge
of every lane faces the central channel, and lane c + 4 sits above lane c. The table gives the
plan's first sizes, from a lane estimated at 130 x 143 um. The frozen lane is 145.152 x 158.220
um, and on the frozen outline of 671.814 x 335.880 um the west strip is 33.156 um wide, the
columns start at x = 33.156 + 157.140c um, the channel runs from y = 162.0 to 173.9 um and the
east strip is 19.9 um wide. With the origin at the south-west corner:

.. list-table::
   :header-rows: 1
   :widths: 30 28 42

   * - region
     - extent (um)
     - contents
   * - west strip
     - x 0 to 25
     - in_reg in a box beside the west pins, the owed counter, ``snap_sync`` register, the APB
       bridge and configuration registers at its north end
   * - lane column c (c = 0 to 3)
     - x 25 + 142c to 155 + 142c
     - ``u_lane{c}`` at y 0 to 143, ``u_lane{c+4}`` at y 155 to 298
   * - gaps between columns
     - 12 wide
     - repeaters, readout chain stages, clock taps
   * - central channel
     - y 143 to 155
     - steer_reg and the answer registers in boxes on the axis, beat bus, configuration bus,
       sync, credit register, credit OR and release lines, readout chain, reset pipeline, clock
       trunk
   * - east strip
     - x 581 to 596
     - readout unit, output FIFO and ``rd_*`` registers

Each lane's configuration return gate and its 33 registers are fenced into a box in the central
channel against the lane's ``cfg_*`` pins, on the lane's side of the channel axis, just outside
the lane's halo of two rows (0.54 um): ten rows (2.7 um) high, as wide as the cells need at 50% fill (12.3 um2 of cells, so about 9.1 um),
and centred on the lane's ``cfg_rdata`` pins. The boxes of lanes c and c + 4 stand one above the
other with 20 rows of the channel between them. ``flow/silverfish/floorplan.py`` finds each gate
and the registers on its gated clock by query and writes the fences.

Two more fences hold the link's registers. The 74 in_reg registers stand in a box as tall as the
west pins' span (55 rows, 14.9 um) and as wide as 50% fill needs (3.7 um), 5.4 um inside the
core's west edge so that the input buffers and the hold buffers of the input chains fit between
the pins and the box. The 93 steer_reg registers (the beat, its lane selects and first flag, the
sync count and the dropped-beat delay line) stand in a box of ten rows on the channel's axis,
between the return boxes of the two rows, centred midway between the west pins and the
``vin_valid`` pin of the farthest lane (x = 297 um on the frozen outline, 25.1 um wide). The 34
answer registers of ``u_registers`` (``ack``, ``ack_error`` and ``ack_rdata``), which take a
configuration read's answer from the return gate of any lane through an 8:1 mux, stand in a box on
the same rows just east of the steering box (x = 310.7 to 319.9 um), 15 to 24 um east of the
middle of the eight return boxes (295.5 um). In the
west strip with the other core registers, the answer from ``u_lane7`` had one cycle for about
500 um and the mux, 33.5 ps short at SS at 860 ps. They hand the answer to the APB bridge under
a bound of one core period, which the run back to the strip's north end meets.

The outline follows from the lane. With lane width w and height h, the width is 4w + 3 x 12 +
25 + 15 and the height 2h + 12. The top stays 2:1 when h = w + 13. The lane of about 130 x 143
um gives 596 x 298 um. The floorplan script rescales both from the lane's measured area and keeps
the channels at the specification's limit of 12 um at most.

The channel holds about 250 M4 tracks and 187 M6 tracks across its 12 um. Buses that do not fit
run over the lanes on M6 and M7, which the lanes leave free, with their repeaters in the gaps.

Lane master
~~~~~~~~~~~

The lane is about 130 x 143 um with its port edge to the north, at 54% utilization counting
cells, taps and macros. The fakeram pins lie on the west edge of each macro, and the orientations
below turn every macro's pins toward the logic it serves.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - place
     - macros
     - orientation and neighbors
   * - west column
     - ``u_gain_seed`` at the north, ``u_step`` below
     - MY, pins facing east toward the front end
   * - east column
     - ``u_volt_lo`` and ``u_volt_hi`` at the north end under the ``vin_*`` pins,
       ``u_phasor`` below them
     - R0, pins facing west
   * - south band between the columns
     - ``u_image0`` to ``u_image3`` in two pairs
     - each pair MY and R0 with a shared pin channel between them, under the power unit

The front end sits by the west column and the processor array runs east from it, with the power
unit at its east end above the image SRAMs. On the port edge, ``cfg_*`` pins lie above the west
column, ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` at the middle, ``img_*`` above the image
path, and ``vin_*`` with ``sync_intg`` at the east end. The ``scan_in`` and ``scan_out`` pins are
on the south edge. The 285 pins of the port edge leave 0.46 um for each pin, against a 48 nm track
pitch on M5. Macro halos leave room for the hold buffers on macro pins. The script writes the
floorplan, pins, macros and halos as queries on the database from the lane's measured area.

Once the top has been floorplanned against the lane, the lane's interface is frozen: the core
size (140.832 x 153.900 um, die 145.152 x 158.220 um) and the place of every pin are kept in
``flow/lane/interface.json`` and ``flow/lane/interface_pins.tcl``, which
``flow/lane/freeze_interface.py`` writes from a lane build. A later lane build keeps both, so
that a change inside the lane leaves the top's floorplan, clock tree and routes valid. The
floorplan script stops if the netlist would fill the frozen core beyond 57%.

Clocking
--------

At the top, ``clk`` runs from its west pin along the central channel's axis to the channel
centre. There the root splits into two sides, each behind a buffer of its own so that delay can
go ahead of either after the tree is built:

- the lanes, through two buffers on each half of the die, a quarter and halfway out, to one tap
  per lane column, which clocks the column's two lanes. The halves are built alike, because the
  tree stage tunes no column against another. Only the routed balance below does
- the top's registers, through one branch buffer per column to leaf buffers. Each leaf collects
  the sinks of a 48 um slice of the die in one of three bands (south edge, channel, north edge)
  and sits at their centre. A leaf drives its clock gates directly and its other registers through
  a second buffer, and the tree builder builds the small trees below both and below every gate.
  The in_reg registers form a leaf of their own, so that they are tuned apart from the strip
  around them.

A trunk fed from the west would leave the east strip about 250 ps late against the port-register
skew limit (5% of the period), and would push the credit return from ``u_lane3`` past 1,000 ps.
Every top sink therefore has one latency target, the mean arrival at the lane taps plus the lane's
mean register insertion, which the lane's abstract stage writes beside each timing view. After the
tree, delay stages of the lane's own tree cell tune both corners to it. A leaf's free registers
first meet the latest of its gates, each other gate then meets them, every leaf meets the target,
and last the top as a whole meets the lanes. Each count is taken from the first stage's delay,
and one more stage is kept while it lowers the larger error of the two corners.

The first ECO round of the 930 ps closure balances the tree again on the extracted wires, at both
corners. A delay stage moves a group about 1.6 times as much at SS as at FF, as the lanes' own
tree does, but a group whose path holds more wire, or an RVT clock gate, drifts from the lanes
between the corners. On the released 930 ps top the in_reg leaf stood 20 ps ahead of the mean
register at SS and 2.5 ps at FF, and the return gates up to 35 ps behind the lanes at SS and 1 ps
at FF. The round therefore tunes with Vt steps as well as delay stages. A step between SLVT, LVT
and RVT moves SS about 2.7 times as much as FF (BUFx24 in Liberty: RVT 26% slower than LVT at
SS and 15% at FF, SLVT 14% and 8% faster). Each column tap first takes the Vt steps that bring
it nearest the latest tap, and each group of top registers then takes the steps that, with the
delay stages that follow, leave the smallest error at the worse corner. The cells that a step
may change are those that only its group uses: the group's leaf buffer or gate, the nearest two
buffers ahead of it whose outputs drive nothing else (the delay stages that the tree stage put
there), and the first buffer of its tree where the root drives nothing else. A shared buffer,
such as a branch buffer, is never stepped. A step keeps the footprint and the pins, so the
extracted wires stay, and each step is measured at the group's first register. Early columns
and early groups then take delay stages as before. The 897 ps revision and the 860 ps grade keep
the tree.

The port budgets count from the register nearest the mean arrival at every corner, and the
timer credits no common clock path between that reference and an input or output register. The
5% derates therefore take 0.1 L out of each port window, with L the mean insertion, and an offset
of the port register or of the reference from the mean takes its full size from one end of the
window. L is the mean lane tap arrival plus the lane's insertion (251 ps at SS, 166 ps at FF); the
top's trunk and lane side reach the taps in about 400 ps at SS and 265 ps at FF, so L is about
650 to 660 ps at SS and 430 ps at FF, and the derates take about 66 ps from the setup end at SS and
43 ps from the hold end at FF. `Timing budgets`_ works out what that leaves at the ingest
inputs.

The skew that counts at the lane edge is that between registers on one crossing path: in each
direction and for each lane, the spread of the top registers and the lane's port registers that
exchange data. It must stay within 5% of the period (46.5 ps at 930 ps, 44.85 ps at 897 ps and
43.0 ps at 860 ps) at SS and FF. Only flat timing sees it, because the lanes' views fold the lane's tree into their
arcs.

The lanes answer configuration reads into eight return gates (``u_config_bus.g_return[l]``), each
a clock gate with 33 registers. Each gate and its registers are fenced into one box in the
channel at its lane's ``cfg_rdata`` pins (see Floorplan), so that the gate's tree is as short as
that of any other gate and needs no slew buffer. Placed freely, the 33 registers spread along
118 um of the channel, and the buffers that the tree stage added for their clock-pin slew put
them up to 85 ps behind the lane's own registers at SS. The read data has over 200 ps of setup
slack at SS, so its wires from the pins to the boxes are not critical, and each box stays in the
channel band of its leaf.

Inside the lane one tree runs from the ``clk`` pin at the middle of the port edge. The SRAM clock
pins are on the register tree, behind their clock gates, and are balanced with the registers.
``pclk`` has its own small tree in the bridge at the north end of the west strip.

Every clock gate is a ``clock_gate`` wrapper around an ICG cell whose test enable is ``scan_en``.
Besides the SRAM clocks, register banks with a clear enable (the power pipeline, the result chain,
configuration staging, the lanes' read data) may be gated.

Power grid
----------

The lane has M1/M2 rails along its cell rows and vertical M5 straps, which are its supply pins.
The macro supply pins on M4 connect to the M5 straps. Nothing in the lane's grid is above M5, so
M6 and M7 over the lanes stay for the top.

The top has an M8/M9 mesh over the whole outline, with M6/M7 straps down to the lanes' M5 pins
and to the rails of the strips and the channel. Its feed points model the chip's bump array, each
rail a bump every 50 um, with a feed point on the M9 strap under each bump. :doc:`integration`
states that assumption.

The drops of the two levels add, and the specification's limit of 2.5% static IR drop per rail is
shared as 0.8% in the lane and 1.7% at the top. Each macro counts its specification power, 2.5 mW
for a 256 x 64 or 256 x 128 macro and 1.5 mW for a smaller one, as its whole power. The fakeram
Liberty views carry placeholder internal power (1.345 pJ per clock edge), and sign-off adds the
specification figure to what Liberty states. The flow and sign-off therefore read a run-time copy
of each macro's Liberty without its power groups, made outside the repository by a committed
script.

Scan
----

Full scan uses mux-D flops. Every lane has four chains, and chains never leave a lane. The top
has three, two on ``clk`` and one on ``pclk``. At the top, ``scan_in[4l+c]`` and
``scan_out[4l+c]`` are chain c of lane l, bits 32 and 33 the top chains on ``clk`` and bit 34 the
top chain on ``pclk``. The RTL ties every ``scan_out`` to 0 and the flow stitches the chains.
``test_mode`` bypasses the reset synchronizers, and no chain ends on the first stage of a
synchronizer.

A top chain runs through its flops by place, in bands, and the flops behind one clock gate follow
each other from the place of the first of them, so that each shift path between two of them
starts and ends on one gated tree, whose common part the timer credits. Stitched by place alone,
the readout FIFO's chain changed gate at almost every flop, and on the released 930 ps top 964
of its 1,024 scan inputs had a hold buffer.

In func every scan enable is low, so the scan inputs reach only SI pins that the flops ignore.
Sign-off and flat timing therefore time their setup in shift alone and their hold in every mode,
for the lanes' chains and the top's. The bench toggles every scan input at random in func, on RTL
and netlists, and the outputs must not change. At 860 ps the func window of ``scan_in[33]`` into
the readout FIFO held only 2.9 ps for setup at SS and hold at FF together, and one Vt step of a
BUFx2 in its chain took 3.9 ps of setup for 1.0 ps of hold. The 930 ps base's flow still times
that setup, as the base was built with it.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

A snapshot takes ceil(1024/P) x 256 cycles, and a lane supports a snapshot rate of one over that
time. The requirement is 12 kS/s per channel.

=====  ========  ====================  =============  =============  =============
P      segments  cycles per snapshot   at 930 ps      at 897 ps      at 860 ps
=====  ========  ====================  =============  =============  =============
3      342       87,552                12.3 kS/s      12.7 kS/s      13.3 kS/s
4      256       65,536                16.4 kS/s      17.0 kS/s      17.7 kS/s
5      205       52,480                20.5 kS/s      21.2 kS/s      22.2 kS/s
6      171       43,776                24.6 kS/s      25.5 kS/s      26.6 kS/s
=====  ========  ====================  =============  =============  =============

At P = 4 and 930 ps a lane is busy 73% of a 12 kS/s sample period (65,536 of 89,606 cycles).
P = 3 still meets the requirement with 2% to spare.

The link carries 256 beats per time sample for the eight channels. At the fastest lane rate that
is 4.2 million beats per second at 16.4 kS/s, under 0.4% of one beat per cycle.

The readout of one integration from all eight lanes takes 8 x (513 + 11) = 4,192 cycles with
``rd_ready`` high. That is 6.4% of the shortest integration (one snapshot), and a lane never
waits for its bank while ``rd_ready`` stays high.

Area
~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - item
     - figure
     - derivation
   * - macro area per lane
     - 5,899 um\ :sup:`2`
     - 2 x 351.1 + 1,404.5 + 5 x 702.2 + 280.9
   * - lane core
     - 18,590 um\ :sup:`2`
     - 130 x 143
   * - cells and taps at 54%
     - 4,140 um\ :sup:`2`
     - 0.54 x 18,590 - 5,899, about 0.16 um\ :sup:`2` for each of 26,000 cells
   * - top outline
     - 596 x 298 um
     - see `Top`_

The lane size is rescaled from the measured cell area A\ :sub:`c` as a core of
(5,899 + A\ :sub:`c`) / 0.54 with h = w + 13.

Timing budgets
~~~~~~~~~~~~~~

The specification's port limits give the delay outside the block. The rest of the period is what
the block has between pin and register, before uncertainty, OCV and setup. The budgets scale with
the period in the ECO revision and the faster grade, except the APB and shift budgets, whose
clocks do not change.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - interface
     - outside
     - inside at 930 ps
     - inside at 897 ps
     - inside at 860 ps
   * - ingest in and ``ing_credit`` out
     - 65% each way
     - 325.5 ps
     - 314.0 ps
     - 301.0 ps
   * - readout stream
     - 40% each way
     - 558.0 ps
     - 538.2 ps
     - 516.0 ps
   * - ``snap_sync``
     - 50%
     - 465.0 ps
     - 448.5 ps
     - 430.0 ps
   * - APB
     - 4.0 ns of ``pclk``
     - 6.0 ns
     - 6.0 ns
     - 6.0 ns
   * - test ports in ``shift``
     - 50% of 10 ns
     - 5.0 ns
     - 5.0 ns
     - 5.0 ns

The ingest budget of 35% of the period from pin to in_reg leaves no room for logic. We place in_reg
at the west pins. The same 35% is all that ``credit_q`` has to reach its pin.

The ingest inputs' hold at FF and setup at SS then bound the same short path from both sides,
since the port budgets count from the mean register and the derates on the two clock paths
share no common part to credit. On top 15 at 930 ps the path had 186 ps of data delay to spend
at SS and needed 79 ps at FF, a ratio of 2.37, while its chain of RVT hold buffers ran 2.54.
SLVT buffers run the ratio lowest (1.63 for BUFx2 in Liberty, against 1.89 in RVT), so the top's
ECO rounds keep each ingest chain in SLVT and hold it between 3 ps of hold at FF and 4 ps of setup
at SS (port windows, ``flow/common/eco.tcl``). At 897 ps the window is 11.5 ps narrower, and the
rounds take buffers out again where setup needs it. The input register itself goes to its SLVT
twin where that widens the window: for SDFHx1 in Liberty, setup at SS plus hold at FF is 29.2 ps
on D in LVT and 23.9 ps in SLVT, and 27.6 and 23.4 ps on SI.

The rounds judge every port path as sign-off and flat timing do, not as their own session reads
it. The rounds load three corners, and the port budgets then count from the one register nearest
the mean at all of them. Sign-off loads one corner a session and counts each corner from its own
register, and flat timing counts from the mean of all registers, the lanes' among them. At each
corner the rounds therefore measure the early and late latency of sign-off's register and of flat
timing's mean. That mean takes the lanes' taps plus their insertion, with 7.5 ps at SS and 3.0 ps
at FF added for the leaf transition that flat timing gives the lanes' clock pins. Each input's
setup and each output's hold are judged at the later of the two, each input's hold and each
output's setup at the earlier. On the new base at 860 ps this moved the hold of ``scan_in[33]``
at FF from +0.46 ps to -1.04 ps, which is sign-off's figure, and the setup of ``ing_data[20]``
at SS from +2.29 ps to -2.21 ps, where flat timing reads -2.48 ps.

At 860 ps the budget leaves 301 ps inside. On release 1.1's base the trial's worst ingest path
(``ing_first``, sign-off at SS) lost 30 ps of uncertainty, 18.7 ps of library setup and 81.3 ps
of clock, of which 67.0 ps were the derates on the reference's and the input register's paths
and 14.4 ps the input register's earliness against the reference, and its data had 171 ps where
it took 188 ps. With the input registers and the reference both at the mean at both corners, which
the balance of `Clocking`_ aims at, the setup end loses only the derate of 0.1 L (66 ps at SS),
which leaves about 186 ps of data delay at SS. The hold end needs 8 ps of uncertainty, about
6 ps of library hold and 0.1 L at FF (43 ps), about 57 ps at FF. An input chain of SLVT buffers
behind its input buffer ran about 2.3 times slower at SS than at FF on top 15, so the window has
about 186 - 2.3 x 57 = 55 ps for the offsets that the balance leaves, in which every ps of
offset at FF counts 2.3 times. On the new base the window came out far narrower than that
estimate: after the 860 ps rounds, setup at SS plus hold at FF on the ingest inputs summed to 7
to 11 ps in the rounds' session and 1 to 5 ps at the references below (``runs/grade_860.rst``),
which is why the input registers' Vt and the rounds' references count.

Every lane port is registered within a few microns of its pin, so a cycle that crosses the level
boundary is almost all wire at the top. We give the top 75% and the lane 25% of each such cycle.
The lane's constraints set 75% of the period as input and output delay on every lane port but
``clk``.

=================  ==========  ==========  ==========
share              at 930 ps   at 897 ps   at 860 ps
=================  ==========  ==========  ==========
top, 75%           697.5 ps    672.8 ps    645.0 ps
lane, 25%          232.5 ps    224.3 ps    215.0 ps
=================  ==========  ==========  ==========

The six edges of the credit loop bound the credit latency at 6 cycles. A channelizer that
registers the credit spends it on a beat at edge 7. Each credit then comes back every 7 cycles, and
the link's 8 credits keep one beat per cycle with one cycle to spare. A lane returns a credit
fresh only while at least 8 words stay free after the write. The free words then always cover
every beat that the link can still have in flight.

Cells, threshold voltage and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - limit
     - lane
     - top
   * - planned cells
     - 26,000
     - 12,000
   * - SLVT cells at the specification's cap of 28%
     - at most 7,280
     - at most 3,360
   * - static IR drop per rail, share of the 2.5%
     - 0.8%
     - 1.7%
   * - macro power
     - 19.5 mW (6 x 2.5 + 3 x 1.5)
     - 156 mW for the eight lanes

The SLVT counts follow the measured cell count of each level.

Revisions
---------

The base revision signs off at 930 ps. After netlist freeze the ECO revision is a sequence of
scripts on the routed database of the base, each proved equivalent to the frozen netlist. RTL,
floorplan, macros, pins, clock tree and scan order stay as they are. A round may resize cells,
swap threshold voltage within the SLVT cap, add or remove buffers and move cells by up to 5 um,
and it touches at most 4% of each level's instances (about 1,040 in the lane and 480 at the top
at the planned counts). The ECO revision signs off at 897 ps with every base target held.

The faster grade is a second sequence of rounds under the same rules on the same base, beside the
897 ps revision: it starts from the 930 ps closure of each level, reads the constraints at 860 ps
(``constraints/eco860``) and signs off with every base target held at that period. A change of
the top's floorplan or clock plan for the grade makes a new base, on which all three are built and
signed off again.
