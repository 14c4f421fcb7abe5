Top placement at 930 ps
=======================

``make top-place`` synthesizes the top with the lane as a macro (its LEF and one Liberty view
per corner, written from the placed lane by ``make lane-abstract``), builds the floorplan with
``flow/silverfish/floorplan.py`` and places the top's own cells. Timing comes from
``flow/silverfish/report_place.tcl`` with estimated parasitics and ideal clocks.

Floorplan
---------

``flow/silverfish/floorplan.py`` sizes the outline from the lane master::

    floorplan: lane 145.152 x 158.220 um
    floorplan: die 671.814 x 335.880 um, aspect 2.000
    floorplan: west strip 33.156 um, east strip 19.926 um
    floorplan: central channel 11.880 um, gaps 11.988, 11.988, 11.988 um
    floorplan: edge bands 2.700 um

The lanes stand in two rows of four, the south row in R0 and the north row in MX, so that the
pins on each lane's north edge face the central channel. The ingest link and the APB bridge
sit in the west strip, the readout unit and its FIFO in the east strip. The strips are widened
from 25 and 15 um to give the 2:1 outline.

Runs
----

=====  =======  ===============  ===============  ============  =========================
run    commit   setup WNS (SS)   setup TNS (SS)   hold (FF)     change
=====  =======  ===============  ===============  ============  =========================
1      26ca792  -83.8 ps         -2,316 ps        -9.3 ps       first placement
2      tree     -17.8 ps         -1,413 ps        -6.8 ps       readout reset register,
                                                                registered address decodes
3      tree     +55.1 ps         0                -6.8 ps       readout header register
4      ae6318a  +55.0 ps         0                -6.2 ps       saturation flag bit alone
=====  =======  ===============  ===============  ============  =========================

Runs 2 and 3 were made on the working tree between commits 26ca792 and ae6318a, and commit
ae6318a holds the RTL of run 4.

Hold misses before the clock tree are expected and are repaired after it.

Run 1
~~~~~

The worst path ran from the core reset register, which stands beside the ``rst_n`` pin in the
west strip, across the die to the readout's shared request logic and back to ``img_req[4]``
beside lane 4::

    0.0    ^ u_core_reset.rst_n_out$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    432.9  v place6358/Y (BUFx5_ASAP7_75t_L)
    611.4  v _11557_/Y (OR3x1_ASAP7_75t_R)
    936.3  ^ u_readout.img_req[4]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
    -83.8  slack (VIOLATED)

Next came 38 bits of the readout FIFO at -30 ps, on the decode of ``img_addr_q == 511`` (the
header push). ``img_addr_q`` drives all eight lanes, so the placer draws it into the channel,
away from the FIFO. Two RTL changes followed. The readout registers the core reset once more
for its own registers, and the two address decodes are registered from the next address
beside the FIFO, with an assertion that they agree with the address.

Run 2
~~~~~

The reset path was gone, and the worst paths were now 40 FIFO bits at -17.8 ps, on the
header word, which muxes the picked lane's status registers (``intg_q``, ``count_q``,
``flags_q``, ``channel_q``) by ``last_q``. Those registers stand near their lanes along the
channel::

    0.0    ^ u_readout.last_q[0]$_SDFFE_PN1P_/CLK (SDFHx1_ASAP7_75t_L)
    499.0  v place5532/Y (BUFx2_ASAP7_75t_L)
    821.3  ^ _09134_/Y (NAND2x1_ASAP7_75t_SL)
    882.7  ^ u_readout.u_fifo.g_slot[7].word_q[38]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    -17.8  slack (VIOLATED)

This met the trial limit of -46 ps, but the RTL is aimed at 897 ps, where the path would miss by
about 51 ps. The readout therefore registers the header in a state of its own between picking a
lane and its first read, which adds one cycle to each 513-word packet.

Run 3
~~~~~

Every path met timing at the slow corner. The worst endpoint was the output port
``scan_out[33]`` at +55.1 ps, and the worst register input ``u_ingest.snap_sync_q`` at
+66.8 ps. ``signoff run signoff/silverfish.toml --early`` on this database then failed two
checks::

    fail endpoints/func: 56 endpoints are unconstrained: u_readout.flags_q[10]$_DFF_P_/D, ...
    fail target/clk: 0.93 ns (at most 0.897), the shortest period of any mode, against the design's target_ns

The lanes tie flag bits 1 to 7 to 0, so their abstract has no arcs to those pins, and the
readout's registers of them had no arrival. The readout now keeps flag bit 0 alone and puts
zeros in the other header bits, as the header format states. ``design.json`` had the ECO
revision's clock of 897 ps as its target, and now gives the base stepping's 930 ps.

Run 4
~~~~~

From ``build/silverfish/reports/asap7/silverfish/base/3_place_timing.rpt``::

    slow: worst setup slack 55.0 ps, worst hold slack -0.6 ps, setup TNS 0.0 ps
    fast: worst setup slack 146.3 ps, worst hold slack -6.2 ps, setup TNS 0.0 ps

    scan_out[33] (output)                 295.50  240.52   54.98 (MET)
    u_ingest.snap_sync_q$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  869.08  799.90   69.17 (MET)
    u_readout.u_fifo.level[3]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  871.48  798.31   73.16 (MET)

At 897 ps the worst register path would keep about 36 ps. ``signoff run
signoff/silverfish.toml --early`` on the placed database passed its placement, exceptions,
constrained and sdc checks with 13,832 timed endpoints, 16 exceptions and 368 excepted
endpoints, all on the clock-domain crossings of the APB bridge and the asynchronous resets.
``scripts/check_floorplan.py silverfish`` passed all its rules (macros legal, supplies
connected, pin sides, routing layers, 2:1 outline, lane orientations and channels of at most
12 um). Of the 22,690 standard cells, taps included, 703 (3.1%) are SLVT.

The picture shows the top's cells gathered in the central channel, where the beat bus, the
readout chain and the configuration bus run, and at the west end of the channel beside the
ingest pins. The west and east strips hold few cells.

Not checked
-----------

The lanes' timing inside the top rests on the abstract of the placed lane, which has ideal
clocks and estimated wires. Timing across the lane boundary with both netlists together (flat
timing) has not been run. The picture was made from run 4.
