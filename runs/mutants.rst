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
