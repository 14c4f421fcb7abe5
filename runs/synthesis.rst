First synthesis of both levels
==============================

Both levels were synthesized at full size from the first run, with every unit and all nine
macros in each lane, by ``make lane-synth`` and ``make top-synth``. The lane maps to LVT alone
(``flow/lane.mk``), and the cell counts below include the macros and clock gates but no scan
flops, tree buffers or repair buffers.

Lane at PROCESSORS = 4
----------------------

``build/lane/reports/asap7/lane/base/synth_stat.txt``::

    45173 1.12E+04 lane
    13201 1.58E+03 front_end$lane.u_front_end
     8049  960.735 power_unit$lane.u_power
     4561   560.12   pixel_processor$lane.u_array.g_processor[0].u_processor

==================  ======  =========
unit                cells   area, um2
==================  ======  =========
front end           13,201  1,580
power unit           8,049    961
processors 0 to 2   13,711  1,665
processor 3          1,299    145
voltage buffer       3,039    376
configuration        1,974    250
image store          1,919    194
stream control       1,623    201
credit                  43      5
nine macros              9  5,899
lane                45,173  11,209
==================  ======  =========

The last processor has no phasor rotation, because no neighbor takes its output. The lane is
1.74 times the specification's estimate of 26,000 cells. The front end holds the complex gain
and seed multiplies with their pipeline registers, and the power unit squares and accumulates
two 32-bit pixels a cycle, which together are half of the lane.

Choice of PROCESSORS
--------------------

The specification accepts 3 to 6 processors and asks for the count nearest the cell estimate.
Each processor is about 4,500 cells, so P = 3 would give about 40,600 cells, still the nearest
to 26,000. P = 3 takes ceil(1024 / 3) x 256 = 87,552 cycles per snapshot
(``runs/processors.rst``), and the specification's lane throughput is 65,536 cycles per
snapshot, which the locked sign-off limit ``bench_snapshot_cycles`` holds as a maximum. P = 3
would therefore fail the throughput target, and we keep P = 4, the smallest count that meets it.
No function was added or removed to approach the estimate.

Top
---

The top's first synthesis took the lane as a black box from its RTL ports
(``build/silverfish/reports/asap7/silverfish/base/synth_stat.txt``)::

    7871 1.31E+03 cells

These are 7,863 cells and the eight lane instances. After the readout changes of commit
ae6318a, and with the lane read as its Liberty view, the count is 7,936, of which 7,928 are the
top's own. Both are below the estimate of 12,000. The top holds the ingest and steering
registers, the credit return, the APB bridge and its synchronizers, the configuration
registers, the sync logic, the readout unit with its FIFO, and the pipeline registers of the
buses along the central channel. The top's synthesis maps to all three threshold voltages, and
1,209 of the first 7,863 cells were SLVT (15%).

Not run
-------

Synthesis at P = 3, 5 and 6 was not run. Only the workload simulation was run at those counts.
