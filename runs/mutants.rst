Mutant analysis
===============

``make ci-function`` runs ``signoff run signoff/silverfish.toml --only
lock,design,bench,coverage,mutants -j 6``. The mutant check draws changes to the synthesized
netlist (a net stuck at 0 or 1, an inverted net, a changed constant or clock) and runs the
testbench runs against each until one fails.

First run
---------

The first run, on the bench as first written, left six survivors:

======  =====================================================  ===================================
number  change                                                 what the bench missed
======  =====================================================  ===================================
11      a high bit of the power unit's squarer stuck           no power near the top of its range
13      ``words_ok`` inverted in the lane's credit release     a lane held at 5 free words
14      a bit of the credit hold counter stuck                 the 64 to 72 edge window itself
17      inverted clock at the gate of readout FIFO slot 8      see below
90      the front end's ``s1_valid`` stuck at 1                a stream that starts with one read
                                                               ahead
91      ``~done_bank`` stuck at 1 in stream control            a stop and restart beside a ready
                                                               image
======  =====================================================  ===================================

The bench then got a test for each (commit f88ee79): a snapshot (``BRIGHT``) whose every pixel
sums to three quarters of full scale at shift 9, lane 3 held at 5 free words with 3 credits
withheld until its stop, the initial credits checked against both ends of the 64 to 72 edge
window, lane 6 starting to stream on one beat of read-ahead, lane 5 stopped and restarted
while its image of integration 2 waits, and a readout sink that takes a counted number of
words so that the FIFO fills between two packets.

Second run
----------

At commit f88ee79, in 382 s::

    PASS  mutants      2 of 2 items passed, 382 s
    all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The second run drew another set of 30, and survivor 17 was in it again::

    survivor 17 (all): rtl/clock_gate.sv:9: u_lane0.u_array.g_processor[0].u_processor.clk
    inverted at pin CLK of u_readout.u_fifo.g_slot[8].u_gate.u_icg

The inverted clock moves the write of slot 8 from the rising edge to the falling edge before
it. The slot's data and enable come from registers and are stable over that half cycle, and
the FIFO never reads a slot in the cycle in which it is written, so the slot holds the same
value at every rising edge. No zero-delay simulation can tell the two apart, and the bench
cannot catch the change. Static timing would show it as a half-cycle path into slot 8. It stays
listed as a weakness of the bench.

The other first-run survivors were not in the second draw, so their new tests were checked
only by reading the changed runs, not by running those mutants again.

The lane's run
--------------

``signoff run signoff/lane.toml`` draws its own 30 mutants from the lane's netlist and, at
commit 7e4029f, ran them against the workload alone, the one bench run that
``designs/lane.json`` then named::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

======  ==============================================================  =========================
number  change                                                          outcome
======  ==============================================================  =========================
4       processor 3's ``in_valid`` stuck at 1 in ``in_valid && in_last``  not observable, see below
7       ``release_now`` inverted in the lane's credit count               new check in the workload
8       image bank 3's clock gate enable stuck at 1                       not observable, see below
16      the power unit's ``add_overflow`` stuck at 0                      new stimulus and check
28      ``stalled_q`` stuck at 1 in the stall count                       caught by
                                                                         ``integration_backpressure``
104     bit 10 of the open image's snapshot count stuck at 0              not reachable, see below
======  ==============================================================  =========================

The changes to the bench (commit of this record):

- Survivor 7. In the workload, lane 0 gets 31 beats of an eighth snapshot, which stays open.
  The run checks that the channelizer holds 1 credit and that ``LANE_STATUS`` reads 7 withheld,
  then that all 8 credits come home once a snapshot retires. A copy of the RTL with the mutant
  fails with ``apb: read of 1000: 00000035, expected 00000735``.
- Survivor 16. LOUD now has antennas 0 to 10 at -8 - 8j, so that at shift 0 neither LOUD nor
  LOUDER saturates a power, and only their sum saturates every fourth pixel. The header flag
  of lane 3 can then come only from the accumulation. The mutated copy fails with
  ``lane 3 integration 1: flags 00, expected 01``. Power saturation keeps its own case in a new
  snapshot, SATURATING, for lane 5's first image.
- ``designs/lane.json`` now names ``integration_backpressure`` beside the workload, so that the
  lane's own mutant runs see the stall count and the accumulation overflow.

Survivors left, with the reason:

- Survivor 4. The ``last`` flag travels with ``valid`` as a one-cycle pulse, and only the valid
  flops are reset, so ``in_last`` without ``in_valid`` at processor 3 arises only when a core
  reset catches a segment end in flight. It reaches processor 3 at most 9 edges into the
  reset, which the interface requires to last 16 cycles, and during reset the chain's valid is
  held clear. The mutant then loads chain registers that are overwritten before they are read.
  A reset shorter than the interface allows would show it.
- Survivor 8. The clock of image bank 3 runs every cycle. The kit's SRAM model drives its read
  data unknown after an edge with its enable low, and the design samples an image bank's read
  data only in the cycle after an enabled edge, so the change costs clock power only.
- Survivor 104. The bit first sets at the 1,024th snapshot of one integration, 67.1 million
  cycles at P = 4, about 150 times the whole workload. No register presets the count.

The mutated copies were built from the RTL with the same change at the source line and run
with the sign-off bench's own build command.

Lane draw, rerun
----------------

The lane's mutant check ran again on the RTL without constant registers, with the lane's runs
now ``+test=power`` (the workload's first two rounds) and ``+test=integration_backpressure``
(``signoff run signoff/lane.toml --only lock,design,bench,coverage,mutants``, commit
``bd113ad``)::

    all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The survivors are 4, 8 and 104, as explained above, and the pending row for the lane's mutants
is removed. Coverage in the same run was 99.7% of lines and 98.7% of branches.

Top draw on the mended bridge
-----------------------------

The top's whole sign-off at 930 ps on the RTL of ``89c3c61`` drew another set::

    all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    survivor 8 (all): rtl/apb_bridge.sv:110: u_apb_bridge.state_q[1] inverted in 'state_next = BRIDGE_WAIT;', in the logic of u_apb_bridge.state_next (Yosys's $mux, pin A, bit 1 of 2)

Survivor 17 is the FIFO slot clock above. Survivor 8 makes the bridge alternate between DOWN
and BUSY while the core is in reset, so ``req`` pulses and a refusal comes only every other
cycle. The bench's accesses during the core reset allowed up to four wait states, so none of
them saw it. ``reset_core`` now makes 12 accesses long after the bridge sees the core in reset,
with idle gaps of 0 to 3 ``pclk`` cycles, and requires each to be refused with no wait state
(``5789f07``). A scratch copy of the bridge with the same change at the source line failed it
in 8 places, and the bench as it was passed on that copy.

With that bench, ``signoff run signoff/silverfish.toml --only lock,design,bench,coverage,mutants``
drew the same set and caught survivor 8::

    all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
    control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Coverage in that run was 99.8% of lines and 99.4% of branches.
