Workload at other processor counts
==================================

The lane is built at ``PROCESSORS`` = 4, and the sign-off bench cannot set parameters, so we run
the other accepted values ourselves. ``scripts/run_processors.sh`` writes the model's cases for P
into ``build/cases_pP``, copies the RTL to ``build/processors_pP/rtl/`` with only the default of
``PROCESSORS`` in ``lane.sv`` changed, builds the testbench with Verilator using the options and
kit models of the sign-off bench, and runs the sustained workload with ``+cases`` and
``+processors``. The testbench expects exactly ceil(1024/P) x 256 cycles per snapshot and
compares every word of the 24 readout packets with the model. The script reads the kit models
from the sign-off bench's build folder, so ``make bench`` must have run first::

    make bench
    scripts/run_processors.sh 3

Results
-------

We ran P = 3, 4, 5 and 6 once each. Every run ended with ``BENCH PASS`` and a credit latency of
6 cycles. The P = 4 run gives the same figures as the sign-off bench. Times are wall-clock on a
machine shared with other jobs, with the build on 4 threads.

===  ======  ===============  ================  ==========  =====  =====
P    result  snapshot cycles  workload end, ns  cycles run  build  run
===  ======  ===============  ================  ==========  =====  =====
3    pass    87,552           769,364           566,582     28 s   21 s
4    pass    65,536           646,529           434,496     30 s   14 s
5    pass    52,480           573,677           356,163     36 s   15 s
6    pass    43,776           525,108           303,937     35 s   14 s
===  ======  ===============  ================  ==========  =====  =====

Each lane's packets came 2 and 3 snapshot times apart, for example at P = 3::

    [563704] lane 0: packets A to B 175104 cycles, B to C 262656 cycles
    FIGURE snapshot_cycles 87552

Coverage
--------

The runs cover finding R7 of the design review. At P = 3 and 6 the last segment has slots for
pixels 1024 and 1025, and at P = 5 for pixel 1024. Without the valid mask these slots wrap to
image word 0 and overwrite pixels 0 and 1. The model's pixels 0 to 3 and 1018 to 1023 are
nonzero in all 24 packets at every P, so a missed or extra write at either end of the image
fails the comparison.

We checked that the runs can fail:

- With the mask removed in a scratch copy at P = 3 (every slot loaded as valid), the run fails
  on data word 0 of the first packet of each lane (``lane 0 integration 1: 1 of 512 words
  differ from the model``).
- The P = 4 build run with ``+processors=3`` fails with ``65536 cycles per snapshot with all
  lanes busy, expected 87552``. With ``+processors=5`` or ``6`` the packets are late and the
  run fails.
- The P = 4 build run with the P = 3 cases fails on 510 of 512 words of every packet.

Only the workload was run at P = 3, 5 and 6. The other six testbench runs load unit tables made
for P = 4 and were not run at other values, and synthesis and timing were not run at other
values either.
