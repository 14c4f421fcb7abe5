Silverfish-DFI integration notes
================================

Silverfish-DFI fills the slot between the channelizer, to its west, and the packetizer, to its
east. It is a hard block of 671.814 x 335.880 um with its supply mesh on M8 and M9. These notes
give what the chip around it must provide and what it receives. The port behaviour is in
:doc:`interface` and the derivation of the budgets in :doc:`specification`.

Pins and edges
--------------

Port budgets are the delay outside the block, as a share of the period of the interface's clock.
They scale with the period, so they hold for both revisions.

.. list-table::
   :header-rows: 1
   :widths: 14 40 22 24

   * - interface
     - ports
     - edge
     - budget outside the block
   * - clock, reset
     - ``clk``, ``rst_n``
     - west, at the central channel
     -
   * - ingest
     - ``ing_valid``, ``ing_first``, ``ing_tag``, ``ing_data``, ``ing_credit``
     - west
     - 65% in and out
   * - readout
     - ``rd_valid``, ``rd_last``, ``rd_data``, ``rd_ready``
     - east
     - 40% in and out
   * - sync
     - ``snap_sync``
     - north, west end
     - 50%
   * - APB
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``,
       ``pstrb``, ``pprot``, ``prdata``, ``pready``, ``pslverr``
     - north, west end
     - 4.0 ns of ``pclk``
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[34:32]``, ``scan_out[34:32]``
     - north, west end
     - 50% of the shift period
   * - test
     - ``scan_in[4l+3:4l]``, ``scan_out[4l+3:4l]``
     - beside lane l, south for lanes 0 to 3, north for lanes 4 to 7
     - 50% of the shift period

Every input is registered at its pin and every output comes from a register. The base revision
ships in the current stepping, which clocks the imager at 930 ps. The next stepping clocks it from
the channelizer's PLL output at 897 ps, and a faster speed grade runs it at 860 ps. All three
have the same pins, outline and scan order, and their budgets in time are:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - budget outside the block
     - share
     - base, 930 ps
     - ECO revision, 897 ps
     - faster grade, 860 ps
   * - ingest, in and out
     - 65% of ``clk``
     - 604.5 ps
     - 583.05 ps
     - 559.0 ps
   * - readout, in and out
     - 40% of ``clk``
     - 372.0 ps
     - 358.8 ps
     - 344.0 ps
   * - sync
     - 50% of ``clk``
     - 465.0 ps
     - 448.5 ps
     - 430.0 ps
   * - APB
     - of ``pclk`` (10 ns)
     - 4.0 ns
     - 4.0 ns
     - 4.0 ns
   * - scan, both clocks at 10 ns
     - 50%
     - 5.0 ns
     - 5.0 ns
     - 5.0 ns

The top base built for the 860 ps grade keeps every pin where it was. Its changes lie inside the
block (fences for the input, steering and answer registers, the clock balance and the order
within the top's scan chains), so the chip sees the same abstract outline, pins and chains.

Channelizer
-----------

The channelizer is reset with ``rst_n``. It must be out of reset and counting credits within 64
cycles of the rising edge of ``rst_n`` at the imager's pin, because the imager sends its initial
credits after that hold and does not repeat them. It must start from zero credits after every
imager reset and never keep credits across one. A channelizer that keeps stale credits pushes the
link past its 8 credits, and the imager then overwrites buffered voltages.

It may send a beat only for a credit it holds. A channelizer that registers ``ing_credit`` and
launches the next beat at the following edge keeps one beat per cycle on the link.

Each time sample must start with the round-start channel (``CONFIG.ROUND_START``). The first beat
of that channel's snapshot for time sample t must come after every beat of time sample t - 1 and
before any beat of another channel for time sample t. The imager applies a sync at that beat, and
all lanes then agree on the time sample at which an integration starts. The order of the other
channels within a time sample is free.

Snapshot sync
-------------

``snap_sync`` is a synchronous input on ``clk``. A one-cycle pulse is enough. The pulse closes the
running integration at the next time sample whose round-start first beat reaches the pins at
least one cycle after the pulse. Pulses that arrive before that beat are merged into one. A sync
source on another clock must be synchronized to ``clk`` outside the block.

Packetizer
----------

The packetizer takes 513-word packets on a valid/ready stream. An imager reset in mid-packet ends
the packet without ``rd_last``, so the packetizer must be reset with ``rst_n`` or drop a partial
packet at an imager reset. An image is read out only after its lane has started the next
integration. To read out the last integration of an observation, the station sends one more sync
and one more time sample, or accepts that the last integration is lost.

APB
---

``pclk`` is asynchronous to ``clk``, and ``presetn`` resets only the APB bridge. Software loads the
tables while the lanes are stopped, with the broadcast window when all lanes use the same tables,
then sets ``ROUND_START``, the channels and the run bits. The tables are made for the built value
of ``PROCESSORS``.

Power
-----

The IR-drop analysis of the top assumes a bump array over the block in which each rail has a
bump every 50 um. The analysis feeds the mesh at a point on the M9 strap under each bump. The
chip's bump plan must give at least that density over the block. The drop inside the block is at
most 2.5% of the supply on each rail (0.8% in the lanes and 1.7% at the top), and it adds to the
drop of the chip's package and bumps.

In the release run (``runs/release.rst``, commit ``a4c2b33``) the top's worst static drop was
1.38% (9.65 mV at 374.6 mW) in the base revision and 1.43% (9.99 mV at 382.4 mW) in the ECO
revision, and the lane's 0.65% and 0.67%, each with the lanes' power of their own run and the
macros at their specification power.

Each macro counts its specification power in the analysis, 2.5 mW for a 256 x 64 or 256 x 128
macro and 1.5 mW for a smaller one. The fakeram Liberty views carry placeholder internal power,
so the flow reads run-time copies of the macro Liberty files without their power groups, made
outside the repository by a committed script. The power figures of the block rest on that
substitution.

Test
----

The block has full scan with mux-D flops and 35 chains, four in each lane and three at the top.
In scan shift ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns. ``test_mode``
also bypasses the asynchronous stages of the reset synchronizers, which makes both resets
controllable from their pins in test.

Deliverables
------------

Three revisions are delivered: the base at 930 ps, the ECO revision at 897 ps and the faster
grade at 860 ps. The Makefile builds every view from a checkout of the repository.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - view
     - contents
   * - GDS
     - the block with its eight lanes, for each revision
   * - LEF
     - abstract of the block with pins, obstructions and supply pins, for each revision
   * - Liberty
     - timing model of the block at the SS, TT and FF corners, for each revision
   * - netlist
     - Verilog of each level, for each revision
   * - SPEF
     - parasitics of the routed block, for each revision
   * - SDC
     - constraints by mode (``func`` and ``shift``), for each revision

The fakeram Liberty views are typical only. Their timing carries a 10% derate at every corner,
and every figure that rests on them, macro timing and macro power alike, is an estimate.

Building the hand-off views
---------------------------

``make handoff`` writes the views of both levels for the three revisions, each level in
``build/handoff/REVISION/LEVEL``. One level of one revision is written by ``make
handoff-lane-REVISION`` or ``handoff-silverfish-REVISION``, with REVISION ``base``, ``eco897``
or ``eco860``. A top target writes its revision's lane views first, because the
top's views are timed with them. A target whose final database is missing stops with the folder
that it looked in.

.. list-table::
   :header-rows: 1
   :widths: 12 16 22 22 28

   * - revision
     - clock period
     - lane from
     - top from
     - constraints
   * - ``base``
     - 930 ps
     - ``build/lane/results/asap7/lane/eco``
     - ``build/silverfish/results/asap7/silverfish/eco``
     - ``constraints``
   * - ``eco897``
     - 897 ps
     - ``build/lane/results/asap7/lane/eco897``
     - ``build/silverfish/results/asap7/silverfish/eco897``
     - ``constraints/eco``
   * - ``eco860``
     - 860 ps
     - ``build/lane/results/asap7/lane/eco860``
     - ``build/silverfish/results/asap7/silverfish/eco860``
     - ``constraints/eco860``, with the base's mode files

The database of record of each level for the base revision is the one after its 930 ps timing
ECO. Both top targets ran on top 14 and its 897 ps rounds, each in about ten minutes with the
lane's views of the same revision written first. ``make handoff`` ran whole in the release run's checkout of
``a4c2b33`` after its ``make signoff`` (``runs/release.rst``) and wrote all 44 files of both
levels and revisions in 530 s. Where its folder
does not exist, the base revision takes the lane before its ECO (``lane/base``), and make says
so. An ECO lane that is still being built stops the target, since its folder has no GDS yet. The
make variables ``HANDOFF_LANE_base``, ``HANDOFF_LANE_eco897``, ``HANDOFF_TOP_base`` and
``HANDOFF_TOP_eco897`` point a revision at another folder, for example at an ECO variant of the
top.

Each level's folder holds the files below, where LEVEL is ``lane`` or ``silverfish`` and CORNER
is ``slow`` (SS), ``typ`` (TT) or ``fast`` (FF).

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - view
     - file
     - written from
   * - netlist
     - ``LEVEL.v``
     - the final database, without fillers, taps and decaps
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the sign-off mode file followed by the level's constraints
   * - GDS
     - ``LEVEL.gds``
     - the lane's final GDS, and for the top its final DEF streamed again with the revision's lane
       GDS
   * - SPEF
     - ``LEVEL_CORNER.spef``
     - extraction of the final database, one corner a session
   * - LEF
     - ``LEVEL.lef``
     - the final database, with the occupied layers blocked
   * - Liberty
     - ``LEVEL_CORNER.lib``
     - a timing model in functional mode on that corner's SPEF, one corner a session, as library
       ``LEVEL_CORNER``

The top's GDS is streamed again because the top's first pass merges the GDS of the lane before
its ECO, which is not the lane of record once the lane has had its ECO. The top's ECO rounds
merge the ECO lane's GDS already.

The Liberty views are written with one corner loaded in each session. With several loaded, the
fast view takes the slow corner's clock-to-output and hides hold misses in the chip. The
constraints are read without their ``set_driving_cell``, because the chip's own cells drive the
block's inputs and the timing model would otherwise count the assumed driver into every arc.
The top's views load the lane views of the same revision and corner.

The ASAP7 kit has a single extraction rules file with one model, so the three SPEF files of a
level come from the same model. Its corners differ in the cell libraries alone.

The constraints count their port budgets from the layout's mean clock arrival with the
procedures of the installed ``signoff`` command, which they source, so they are read with that
command installed.

Every functional port of both levels is registered at its pin, so the arcs of the Liberty views
rest on the kit's corner libraries and on no SRAM view. The fakeram macros have a typical view
only. The slow and fast slack of the paths into and out of the SRAMs inside the lanes, which is
timed on that view under its 10% derate, and all macro power are estimates.
