860 ps grade
============

The faster speed grade clocks the core at 860 ps on the frozen RTL. These notes keep each run
that decided how to get there.

Trial on the released base
--------------------------

We ran the 897 ps rounds at 860 ps from release 1.1's 930 ps databases of both levels
(``make lane-eco860`` and ``make top-eco860`` of ``e31a07d``, at six threads each), then
``signoff run --only slack,clocks,electrical`` on each level's result and flat timing at 860 ps.
The release run's build was used, in which the top's 930 ps rounds were run again from its
finished top first (same script and thread count). The lane's views of its 860 ps result were
not written yet when the top's rounds started, so the top's rounds read the 897 ps lane's
views. Sign-off and flat timing read the 860 ps lane.

The lane's five rounds closed it. The top's first round went from -68.7 to -33.5 ps of setup at
SS, and its second round stopped inside repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'hold8305/Y' and net
    'net8304' at grid (24225, 169575): found route to 1 pins, expected 2

The top's figures below are therefore from its first round, taken through the flow's final
report and GDS by hand (``eco_round_1.odb`` as ``6_1_fill.odb``).

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - figure
     - lane, 5 rounds
     - top, 1 round
   * - sign-off setup / hold, worst
     - +2.4 / +0.5 ps, PASS
     - -33.5 / -6.3 ps, FAIL
   * - sign-off clocks, electrical
     - PASS, PASS
     - PASS, PASS
   * - port-register skew (limit 43 ps)
     -
     - 23.7 ps at SS
   * - instances touched
     - 118 (0.25%)
     - not counted (rounds cut short)
   * - flat timing of both levels, setup / hold
     -
     - -33.49 ps (SS, func) / -5.08 ps (FF, shift), FAIL
   * - flat crossing setup / hold
     -
     - -17.32 ps (SS) / +17.17 ps (FF)
   * - steering / return skew by lane (limit 43 ps)
     -
     - 23.2 ps (FF, ``u_lane1``) / 35.3 ps (SS, ``u_lane2``)

Misses by class
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - class
     - worst path and figure
     - terms and cause
   * - ingest window
     - ``ing_first`` to ``u_ingest.ing_first_q``, setup -16.8 ps at SS (sign-off); hold at FF
       +0.3 to +2 ps on the round's views at 36 ingest inputs
     - The 301 ps inside the input budget lose 30 ps of uncertainty, 18.7 ps of library setup
       and 81.3 ps of clock: the reference register (``u_readout.u_fifo.g_slot[14].word_q[52]``)
       arrives late at 710.6 ps and the input register early at 629.3 ps. Of that, 67.0 ps is
       the 5% derate on two paths that share nothing the timer credits, and 14.4 ps is the input
       register standing earlier than the reference at SS. The data took 187.8 ps (input
       buffer, a hold buffer, the AND2 of the path, two window buffers). The reference, nearest
       the mean at both corners, stood 16 ps after the mean register at SS, and the input
       registers' leaf 20 ps before it. The released tree's groups drift between the corners,
       so the window that hold at FF and setup at SS share has no room left at 860 ps.
   * - crossing setup (beat bus)
     - ``u_ingest.beat_data[56]`` to ``u_lane7/vin_data_port_q[56]``, -17.32 ps at SS (flat),
       -22.2 ps on the lane's views (sign-off)
     - steer_reg sat 108 to 260 um from the west edge (mean 156 um), so the beat had one cycle
       for about 450 um to the ``vin_*`` pins of ``u_lane3`` and ``u_lane7``. No stage can be
       added, because the credit bound is met at exactly six cycles.
   * - configuration answer
     - ``u_config_bus.cfg_ack[7]`` to ``u_registers.ack_rdata[25]``, -33.5 ps at SS (sign-off
       and flat), 39 endpoints, -187 ps in all
     - The answer registers sat in the west strip with the other core registers. From the
       return box of ``u_lane7`` (x = 527 um) the path took 819 ps: three repeaters, the 8:1
       mux (OAI22, OR4, AO21) and about 500 um of wire. The clock credits 40.4 ps of common
       path.
   * - input-port hold
     - ``rst_n`` to ``u_core_reset.hold_q``, -6.3 ps at FF in shift; removal at
       ``u_core_reset.u_stage1`` -3.9 ps; ``scan_in[32]`` to ``u_registers.access_addr_q[10]``
       SI -1.5 ps at FF in func
     - The second round stopped before its hold repair. The same endpoints closed at 897 ps.
       Not a limit of the base.
   * - lane paths
     - none
     - The lane reached +2.4 ps of setup at SS after five rounds, 118 instances (0.25%), and
       each round kept every lane in its frozen placement.
   * - skews
     - return skew 35.3 ps at SS (``u_lane2``), steering 23.2 ps at FF (``u_lane1``), port
       registers 23.7 ps at SS; all within 43 ps
     - Not limits, but the columns' taps stood 13 ps apart at both corners (the routed 930 ps
       clock report, ``make top-clock-report``), which the return skew of ``u_lane2`` carries.
   * - slew
     - worst 267 ps at ``u_readout.u_fifo.rd_data[55]`` SE, limit 320 ps
     - none
   * - hold buffers
     - 2,728 on the 930 ps top
     - 964 of the readout FIFO's 1,024 scan inputs had a hold buffer: the top chain, stitched by
       place alone, changed clock gate at almost every flop.

What followed
~~~~~~~~~~~~~

The lane reaches 860 ps by its rounds, so the lane keeps its base. Three classes sit in the
top's base: the ingest window (the tree's corner drift and its derated insertion), the beat bus
and the configuration answer (where the placer put steer_reg and the answer registers). A new
top base on the same RTL and lane takes them at their cause (``95aedfe`` and ``fa97d5e``):

- in_reg in a fence beside the west pins, on a leaf of its own;
- steer_reg in a fence on the channel's axis midway between the west pins and the farthest
  lanes' ``vin_*`` pins, and the answer registers in a fence beside it;
- the 930 ps closure's clock balance tunes the column taps against each other and every group
  of top registers at both corners, with Vt steps on the group's own cells before delay stages;
- the top chains keep each clock gate's flops together, so that a shift path starts and ends on
  one gated tree.

The clock balance was tried on the released routed base in a session of its own before the new
base was built (measure only, no routing): it made 88 Vt steps and 32 delay stages in 232 s,
moved the taps of columns 2 and 3 (13.2 and 11.7 ps early at SS) by one SLVT step and one delay
stage each, and moved the return gates, which were up to 25 ps late at SS and 23 ps early at FF
against the lanes, by one or two steps of the gate cell each.

Hold buffers of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_buffers.py`` counts a routed top's hold buffers (``hold*`` and ``eco*_hold*``,
the port windows' buffers apart) and follows each chain to its start and end. On release 1.1's
930 ps top (rebuilt in this build from its finished top by the same rounds)::

    hold buffers: 2728 of 150870 instances; port-window buffers apart: 118
    by start: cell 1545, lane 762, port 421
         964  cell u_readout.u_fifo.g_slot[].word_q[] -> u_readout.u_fifo.g_slot[].word_q[]/SI
         542  lane cfg_rdata[] -> u_config_bus.g_return[].rdata_q[]/D
          96  lane img_count[] -> u_readout.count_q[]/D
          96  lane img_intg[] -> u_readout.intg_q[]/D
          53  cell u_readout.u_fifo.g_slot[].word_q[] -> u_readout.u_fifo.rd_data[]/SI

Two causes carry 1,726 of them. The FIFO's scan chain changed clock gate at almost every flop,
which the new base's chain order takes away. The 762 on paths from the lanes come from the top's
ECO rounds, which held every such path to 3 ps plus the lanes' largest hold margin (43.9 ps, at
SS) at every corner, while the margin that a lane's view gains over flat timing is 22.6 ps at FF
and 30.3 ps at TT. The rounds now hold each corner to its own margin (``caf0a9d``).

New top base, first build
~~~~~~~~~~~~~~~~~~~~~~~~~

The first build of ``95aedfe`` reached global routing and was stopped there to add the answer
fence (``fa97d5e``); its placement and tree were not used. The second, at ``fa97d5e``, placed the
fences as planned::

    floorplan: 74 input registers fenced at 6.480 160.650 um, 3.672 x 14.850 um (27.0 um2 of cells)
    floorplan: 93 steering registers fenced at 284.526 166.590 um, 25.110 x 2.700 um (33.9 um2 of cells)
    floorplan: 34 answer registers fenced at 310.716 166.590 um, 9.180 x 2.700 um (12.4 um2 of cells)

At the tree stage (placement estimate) the in_reg leaf spread 0.9 ps at SS and 0.8 ps at FF,
and stood 2.3 ps before the lanes at SS and 2.0 ps after them at FF; hold repair there found 233
endpoints under target, where the build of the release candidate (top 16) had found 1,263. Its global route then
failed on overflow after 30 iterations::

    M6             2155339        168436            7.81%             2 /  0 / 114
    Total         10903956        794006            7.28%             3 /  0 / 115
    [ERROR GRT-0116] Global routing finished with congestion.

The overflows lay in the channel from x = 200 to 300 um, west of the steering box, where the
input registers' bus to steering runs beside the beat going back to lanes 0, 1, 4 and 5, and over
``u_lane5``, where routes detoured. M6 and M7 were under 8% used, so the route stage alone now
takes 15% off them instead of the platform's 25% (``flow/silverfish/route_layers.tcl``); the
placement and tree stayed. The next global route reached 0 overflow after 30 iterations::

    M6             2268993        176721            7.79%             0 /  0 /  0
    Total         11495465        653224            5.68%             0 /  0 /  0

Its route then finished clean (``5_route_drc.rpt`` empty) with +4.29 ps of setup in the flow's
final report at 930 ps.

New top base, 930 ps closure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-eco`` of ``caf0a9d`` at eight threads, from the new base's finished top with the
930 ps lane. The first round's balance made 81 Vt steps and 33 delay stages (the taps of columns
2 and 3 each took one stage, from -21.8 and -24.8 ps at SS), and the round's figures on the
round's views were:

=========  ==================  ==================  =====================================
round      setup at SS         hold at FF          edits
=========  ==================  ==================  =====================================
before 1   +4.3 ps             -39.4 ps            clock balance only
after 1    -3.9 ps             -18.7 ps            122 cells
after 2    -2.7 ps             +3.5 ps             902 cells, 415 delay cells, 76 windows
after 3    +2.5 ps             +3.0 ps             37 cells
after 4    +2.5 ps             +3.1 ps             3 cells
=========  ==================  ==================  =====================================

Release 1.1's rounds ended at +1.1 and +1.9 ps on the same views. The routed clock report
(``make top-clock-report``, one corner a session) against release 1.1's:

==============================  ======================  ======================
group, mean latency SS / FF     release 1.1             new base
==============================  ======================  ======================
all top registers               660.5 / 431.6 ps        660.7 / 436.5 ps
their spread at SS              636.3 to 682.7 ps       648.5 to 677.1 ps
in_reg leaf against the mean    -20.3 / -2.5 ps         -2.6 / +6.4 ps
lanes, latest less earliest     13.0 / 12.8 ps          17.7 / 9.5 ps
==============================  ======================  ======================

The in_reg leaf now meets the mean at SS and stands 6.4 ps late at FF, which costs hold at the
ingest inputs. The column taps came out further apart than before: the stage before the taps of
columns 2 and 3 was measured on nets that had lost their extracted wires, and overshot by about
10 ps at SS on the routed result, so ``u_lane2`` and ``u_lane6`` are now the latest lanes.

The new base's 930 ps top has 891 hold buffers (``scripts/hold_buffers.py``), against release
1.1's 2,728::

    hold buffers: 891 of 149268 instances; port-window buffers apart: 209
    by start: port 358, cell 330, lane 203
         196  lane cfg_rdata[] -> u_config_bus.g_return[].rdata_q[]/D
          26  cell u_readout.u_fifo.g_slot[].word_q[] -> u_readout.u_fifo.g_slot[].word_q[]/SI
          13  cell u_readout.channel_q[] -> u_readout.channel_q[]/SI

The FIFO's scan inputs went from 964 to 26 and the paths from the lanes from 762 to 203.

Sign-off of the new base's 930 ps closure (``signoff run signoff/silverfish.toml --only
slack,clocks,electrical``, one corner a session) failed on hold at FF::

    hold/func/FF -0.003414 ns (at least 0), ing_first to u_ingest.ing_first_q$_SDFF_PN0_/D;
    50 of 6772 endpoints miss, by 0.08486 ns in all

Setup passed at +2.5 ps (``u_config_bus.lane_cfg_wdata[14]`` into ``u_lane7``), and clocks and
electrical passed. On the failing path the reference register (``u_readout.u_fifo.g_slot[10]
.word_q[30]``) arrives early at 404.0 ps and ``ing_first_q`` late at 471.3 ps: nominally 11 ps
before and 12 ps after the FF mean of 436.5 ps. The rounds' own session, with all three corners
loaded, read +3.1 ps at the same endpoints, because it takes the register nearest the mean over
all corners as the reference, and sign-off takes it at FF alone. So the new base moved the in_reg
leaf onto the mean at SS but not at FF, and the tree's groups still drift apart between the
corners by enough that no register sits near the mean at both: the balance aimed every group at
the lanes' latest column (438.1 ps at FF), not at the mean of the top's registers from which the
port budgets count. This attempt therefore does not close the ingest window. The next one aims
the in_reg leaf and the reference groups at the top registers' mean at each corner, and judges
the port windows in one-corner sessions as sign-off does.

Flat timing of the new base's 930 ps closure with the 930 ps lane (``make flat-timing``) passed
in func and shift at SS and FF:

==========================================  ======================  ======================
figure at 930 ps                            release 1.1             new base
==========================================  ======================  ======================
setup at SS / hold at FF                    +5.08 / +3.62 ps        +1.28 / +1.56 ps
crossing setup / hold                       +5.20 / +14.15 ps       +6.02 / +4.89 ps
steering skew by lane, worst                23.3 ps                 27.3 ps (FF, u_lane6)
return skew by lane, worst                  35.3 ps                 29.8 ps (FF, u_lane6)
==========================================  ======================  ======================

The crossing setup now binds on the configuration bus into ``u_lane3``, not on the beat.

New base, 860 ps rounds
~~~~~~~~~~~~~~~~~~~~~~~

``make top-eco860`` at six threads from the new base's 930 ps closure with the 860 ps lane
(beside ``make top-eco897``, whose results were not judged in this session). The four rounds
ran to the end, with no RSZ-0074, and on their views went from -67.5 ps of setup at SS to
+2.1 ps, with hold at FF -5.4 ps left at the reset synchronizers. They touched 276 instances
(2.14% of the top's 12,911; ``make eco-count-top``, PASS). Sign-off (``--only
slack,clocks,electrical``) and flat timing at 860 ps then read:

=====================================  ==========================  ==========================
figure at 860 ps                       trial on release 1.1        new base
=====================================  ==========================  ==========================
sign-off setup at SS                   -33.5 ps (answer)           +1.5 ps (``ing_data[20]``)
sign-off hold at FF                    -6.3 ps (``rst_n``, shift)  -1.0 ps (``scan_in[33]``)
sign-off removal at FF, shift          -3.9 ps                     -6.9 ps (``rst_n`` to the
                                                                   core reset synchronizer)
sign-off clocks, electrical            PASS                        PASS
port-register skew, worst              23.7 ps                     11.9 ps (FF)
flat setup at SS                       -33.49 ps                   -2.48 ps (``ing_data[20]``)
flat hold at FF                        -0.30 ps                    -0.96 ps
flat crossing setup                    -17.32 ps (beat bus)        +7.11 ps (configuration
                                                                   bus into ``u_lane3``)
steering / return skew by lane         23.2 / 35.3 ps              27.2 / 29.3 ps
=====================================  ==========================  ==========================

The configuration answer and the beat bus are closed by the new base's fences. What is left are
input-port windows: the ingest inputs at SS in flat timing (-2.48 ps) and the test and reset
inputs at FF (``scan_in[33]`` into the readout FIFO, ``rst_n`` into the core reset
synchronizer's clear), where hold and setup share one short path as at the ingest inputs. These
are the targets of the next attempt, together with the 930 ps closure's hold miss above.

Attempt 2: port paths judged at the references
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The misses of attempt 1 were all on input ports, and each had read better in the rounds' own
session than in sign-off. The rounds load three corners, so ``at_mean_arrival`` gives every port
one reference register, the one nearest the mean at all corners at once. Sign-off loads one
corner a session, and each corner gets the register nearest its own mean. Flat timing takes the
mean of all 30,795 registers, of which the lanes hold 28,096. On the 860 ps result of attempt 1
the three references were:

==========  =========================  ===========================  ===========================
corner      rounds' session            sign-off                     flat timing
==========  =========================  ===========================  ===========================
SS early    616.8 ps                   619.2 ps                     620.7 ps (estimate)
SS late     701.4 ps                   702.2 ps                     706.1 ps
FF early    410.4 ps                   408.9 ps                     409.0 ps
FF late     465.7 ps                   464.0 ps                     467.4 ps
==========  =========================  ===========================  ===========================

We changed four things (``e0d4eb6``):

- The rounds measure sign-off's register and flat timing's mean at each corner and judge every
  path from an input or to an output port at the worse of the two. Flat timing's mean is taken
  from the lanes' taps, their insertion and their register count. It came out 7.5 ps early at SS
  and 3.0 ps early at FF against the flat run's own reference, because the lane's abstract
  session drives its clock port with no transition, so those two terms are added
  (``ECO_FLAT_LANE_TERMS``). Checked on the same database, ``scan_in[33]`` then read -1.036 ps of
  hold at FF (sign-off -1.036 ps), ``ing_credit`` +3.924 ps of setup at SS (sign-off +3.924 ps)
  and ``ing_data[20]`` -2.21 ps of setup at SS (flat timing -2.48 ps).
- A port window swaps its input register to the SLVT twin. On ``ing_data_q`` this gave +4.4 ps
  of setup at SS and +2.5 ps of hold at FF on the routed slews. On the readout FIFO's SI it gave
  +0.8 ps of setup for -1.2 ps of hold, so each window also tries the chain as it stands and
  keeps the better way. The windows' setup floor went from 8 ps to 4 ps, since the 8 ps covered
  mostly the reference offset that the rounds now measure.
- The flow bound on ``rst_n`` and ``presetn`` in the 897 and 860 ps constraints no longer counts
  the reference register's latency. The flow read 8.9 ps of recovery at
  ``u_core_reset.u_stage1`` where sign-off read 711 ps, so the rounds would not pad its removal
  path (``hold -5.14 ps at u_core_reset.u_stage1/RESETN left, setup 8.83 ps takes no delay
  cell``).
- The scan inputs' setup is false in func, as the lanes' already was, and their hold stays timed.
  At 860 ps ``scan_in[33]`` into the readout FIFO had 2.9 ps for setup and hold together, and one
  Vt step of a BUFx2 in its chain cost 3.9 ps of setup at SS for 1.0 ps of hold at FF.

Two extra rounds on attempt 1's 860 ps result (a scratch variant, seven threads, not a result of
record) tested the changes before the chain was run again. After them the rounds' session read,
at the references, +1.6 ps of port setup at SS and every input port's hold at +2.6 ps or more.
On that scratch result, ``signoff run signoff/silverfish-eco860.toml --only
slack,clocks,electrical`` passed every timing item::

    PASS  clocks       16 of 16 items passed, 101 s
    figures: period_ns=0.86 setup_slack_ns=0.002068 hold_slack_ns=0.002644
    fail pending/*: nothing fails under the pending row silverfish-eco860:slack: remove the row

and flat timing at 860 ps passed in func and shift at SS and FF (setup +1.38 ps at SS, hold
+2.72 ps at FF, crossing setup +7.11 ps). The results of record come from the rounds run again
from the 930 ps closure, below.

The chain of record then ran from the new base's finished top with the same code: ``make
top-eco`` at eight threads, then ``make top-eco897`` and ``make top-eco860`` beside each other at
six threads each, as ``make signoff`` runs them. The 930 ps closure's rounds ended at +2.1 ps of
setup on their views, +3.8 ps of port setup at the references, and no hold endpoint under its
target. Its hold buffers went from 891 to 896 (``scripts/hold_buffers.py``; 277 port-window
buffers apart, 199 on the lanes' ``cfg_rdata`` returns). The 860 ps rounds did not converge::

    after 4    slow  setup     2.6 ps  TNS      0.0 ps  hold    16.0 ps  port setup at the references    -4.9 ps
    after 4: 73 hold endpoints under target

and sign-off at 860 ps (``--only slack,clocks,electrical,frozen``) read::

    setup/func/SS fail -0.004925 ns (at least 0), ing_data[14] to u_ingest.ing_data_q[14]$_DFF_P_/D;
    21 of 6742 endpoints miss, by 0.01697 ns in all
    hold/func/FF fail -0.002019 ns (at least 0), ing_valid to u_ingest.ing_valid_q$_SDFF_PN0_/D;
    23 of 6772 endpoints miss, by 0.009576 ns in all

with clocks, electrical and frozen passing. The scratch rounds had passed because their input
registers were still LVT when the 860 ps rounds began, so the twin's 7 ps came where the 860 ps
window needed it. In the chain the 930 ps rounds had already taken it, and at 860 ps the
ingest windows summed to about 0 ps. The windows' only fine step then was a Vt step, which on a
BUFx2 moved setup at SS four times as much as hold at FF, and a whole SLVT BUFx2 is about 8 ps of
hold. On ``ing_valid`` and ``ing_first`` the chain of buffers also stops at the reset gate ahead of
the register (an RVT AND2x2, 29.2 ps at SS and 12.2 ps at FF), behind which the link's input
buffer was an LVT BUFx2. This is attempt 2's figure: -4.9 ps of setup and -2.0 ps of hold at
860 ps, against -33.5 and -6.3 ps on the trial.

Attempt 3: window steps by drive strength
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``ECO_WINDOW_SIZES`` (the 860 ps grade only, ``flow/silverfish.mk``) a window adds the SLVT
buffer size (BUFx2 to BUFx6f) that raises its smaller margin most, steps its chain's SLVT
buffers by size before any Vt step, and takes every other single-load cell of the path from the
port to SLVT, gates and the input buffer among them. A trial of these steps on the chain's
third 860 ps round (estimated, no routing, 74 input endpoints) left:

=============================  ======================  ======================
steps                          endpoints under 0 ps    worst setup / hold
=============================  ======================  ======================
as in attempt 2                43 of 74                -2.05 / -2.17 ps
with size steps                3 of 74                 -0.47 / -2.17 ps
with size steps and the path   1 of 74                 +0.85 / -0.47 ps
=============================  ======================  ======================

The 930 and 897 ps rounds do not set it, so their results above were kept, and their stage
stamps were refreshed by hand for this build. A clean build runs them again with this code.

``make top-eco860`` at six threads from the same 930 ps closure (``99c0db6``, whose code is
exactly that of the run) ended its four rounds at +3.1 ps of setup on the views, +2.4 ps of
port setup at the references and every input port's hold at +1.7 ps or more. Sign-off at 860 ps
(``--only slack,clocks,electrical,frozen``) and flat timing at 860 ps then passed::

    figures: period_ns=0.86 setup_slack_ns=0.003052 hold_slack_ns=0.0017
    flat timing 6_final_860ps: PASS

but the ECO instance count (``make eco-count-top ECO_COUNT_TOP_RESULT=.../eco860``) failed on
the first round::

    resized            694   5.35%  other size of the same function (e.g. _07225_, _08965_, eco2_window10164)
    touched            780   6.01%  budget 4% of 12984 base instances is 519
    ECO COUNT FAIL silverfish: 780 instances touched, over the budget of 519

The first round's setup repair resized 1,026 instances (``RSZ-0051 ... 979 up``) on this 930 ps
closure, where attempt 1's first round had resized 59 on its own closure, from about the same
worst setup (-67.9 against -67.5 ps, TNS -2,349 against -1,946 ps). Attempt 2's chain had the
same first round. Why this closure's 860 ps paths take so many upsizes was not found in this
session, so the grade stays open on the instance budget, with its timing met.

=========================================  ==================  ==================  ==================
860 ps, new base                           attempt 1           attempt 2           attempt 3
=========================================  ==================  ==================  ==================
sign-off setup at SS                       +1.5 ps             -4.9 ps             +3.1 ps
sign-off hold at FF                        -1.0 ps             -2.0 ps             +1.7 ps
sign-off removal at FF, shift              -6.9 ps             pass                pass
clocks, electrical, frozen                 pass (frozen not    pass                pass
                                           run)
flat setup at SS / hold at FF              -2.48 / -0.96 ps    not run             +2.93 / +3.39 ps
flat crossing setup                        +7.11 ps            not run             +6.35 ps
ECO instances touched (limit 4%)           276 (2.14%)         not run             780 (6.01%), FAIL
=========================================  ==================  ==================  ==================

The 930 and 897 ps revisions on the new base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/silverfish.toml --record`` on the 930 ps closure passed 27 checks and
failed two. The pending row for its hold at FF no longer had a miss under it, and ``crossings``
failed on 32 lane scan inputs, which the first form of the func exception (``-from`` every
``scan_in``) had made asynchronous::

    fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[31] (asynchronous) to u_lane7.scan_in[3] (clk).

The exception now names the top chains' ports 32 to 34, whose crossings the check does not
list, and the lanes keep theirs at the lanes' pins. With the row removed, ``--only
crossings,slack,exceptions,sdc,constrained --record`` passed (setup +2.1 ps, hold +3.2 ps).
Flat timing at 930 ps failed by 1.33 ps of setup at ``ing_data[16]``::

    flat timing: ports of clk count from u_readout.u_fifo.g_slot[4].word_q[1]$_DFF_P_/CLK
    slow func at 930 ps: setup -1.33 ps, hold 14.45 ps, TNS -1.62 ps, crossing setup 5.66 ps

Flat timing had counted from a top register of the readout FIFO, 712.2 ps late at SS, where the
rounds' estimate of its mean gave 706.3 ps. The 930 ps closure's rounds therefore widen the flat
figures to those of the top registers within 1 ps of the mean (``ECO_FLAT_SPREAD``); on this
closure that reads 716.0 ps and -5.15 ps at ``ing_data[16]``, which its windows have room to
repair. The 860 ps grade leaves it off, since its windows had no 4 ps to spare. The first
chain with it was the mended RTL's run (``runs/apb_reset_cut.rst``), whose 930 ps closure passed
flat timing by +5.99 ps of setup at SS.

The 897 ps rounds (four, six threads) gave SIGNOFF PASS in ``signoff run
signoff/silverfish-eco.toml --record`` (30 passed, figures in ``runs/signoff.csv``), and passed
flat timing at 897 ps and the ECO instance count (183 instances, 1.41%).

A scratch first 860 ps round with ``repair_timing -skip_last_gasp`` on the same closure resized
the same 1,026 instances to the same end (+2.0 ps), so the upsizing comes from the main repair
passes, not from the last-gasp phase. The next step is to find which paths take them.
