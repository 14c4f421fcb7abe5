Design review
=============

The plan was reviewed against the requirements before design work started, and each fault was
shown by a concrete failing case. A second review covered the design as it was then fixed. Every
finding was accepted and fixed, and no requirement was eased. Rows R1 to R9 come from the first
review and rows S1 to S5 from the second. Rows T1 to T5 come from a third review, of the change to
the top's floorplan and clocking that fences each configuration return gate with its registers.
That review got only the requirements and the two changed sections of the specification. The
outcomes of rows T1 to T5 come from the runs of top 15 in ``runs/flat_timing.rst``. Rows U1 to U7
come from a fourth review, of the new top base for the 860 ps grade (fences for the input,
steering and answer registers, the clock balance at both corners with Vt steps, and the top
chains' order). It got only the requirements and the changed sections of the specification, and
its outcomes name the runs in ``runs/grade_860.rst``.

The first review also recomputed and found sound the table word widths, the memory capacities,
the phasor recursion and its step counts for P = 3 to 6, the throughput at P = 3 and P = 4, the
link load, the six credit edges, memory port sharing, the readout load, the macro area, the 2:1
outline, the lane edge pin counts, the central channel tracks, the port budgets, the SRAM read
time with its derate and the IR split.

The outcomes are those of ``signoff run signoff/silverfish.toml --only lock,design,bench`` at
commit f88ee79, in which all seven testbench runs passed. Rows that need the routed design are
marked as not run.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 27 20 10

   * - item
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - R1
     - A lane releases withheld credits in the same cycles in which another lane returns fresh
       ones. The ORed return passes one pulse for two, and the link loses credits for good. The
       last initial credits after reset meet the first fresh ones in the same way.
     - high, the link stops
     - Only fresh credits share the OR. Released and initial credits go through the owed-credit
       counter, and a fresh credit goes first.
     - ``+test=credit``
     - passes in the sign-off bench
   * - R2
     - A lane with 15 free words receives 16 beats back to back. The first eight writes still
       return credits, and the 16th lands on a word of an unread snapshot.
     - high, data corrupted
     - A credit is fresh only if at least 8 words stay free after the write.
     - ``+test=credit``, ``+test=integration_backpressure``
     - passes in the sign-off bench
   * - R3
     - A lane that holds all 8 credits is stopped for a table reload. Its stream no longer runs,
       nothing releases the credits, and the other seven lanes get no data.
     - high, the link stops
     - A stop empties the buffer and releases every withheld credit. Steering then drops the
       lane's beats with fresh credits. A framing discard also frees words.
     - ``+test=credit``
     - passes in the sign-off bench
   * - R4
     - The bank swaps when the stream starts the next snapshot. At P = 4 the power writes of the
       last segment land after the swap, and pixels 1020 to 1023 go into the new bank in write
       mode and are missing from the finished image.
     - high, wrong image
     - Bank and write bit travel with the segment flags. A bank is ready only after its last
       write has retired.
     - ``+test=workload``, ``+test=integration_backpressure``
     - passes in the sign-off bench
   * - R5
     - The readout chain has one stage per column. The first word of the next packet meets the
       last word of the previous one at a chain stage, a word is lost and ``rd_last`` moves.
     - high, corrupt stream
     - A packet starts only after every read of the previous one has returned.
     - ``+test=workload`` (all lanes ready together), ``+test=integration_backpressure`` (lanes 1
       and 2 stopped)
     - passes in the sign-off bench
   * - R6
     - A sync pulse in the middle of an ingest round puts one time sample into integration N for
       some lanes and N + 1 for the others.
     - medium, wrong integration windows
     - The sync is latched and applied at the next round-start first beat. The integration notes
       require each time sample to start with that channel.
     - ``+test=workload``, ``+test=integration_backpressure``
     - passes in the sign-off bench
   * - R7
     - At P = 3 the last segment covers pixels 1023 to 1025. Pixel 1024 wraps to word 0 and
       overwrites pixel 0. P = 4 hides the fault.
     - medium, wrong image at an accepted P
     - A valid mask in the segment flags, and the power unit skips invalid slots.
     - ``make model-p3 model-p5 model-p6``
     - passes at P = 3, 5 and 6 (``runs/processors.rst``)
   * - R8
     - A clock trunk fed from the west pin reaches the east strip about 250 ps late, beyond the
       port-register skew limit, and the credit return from ``u_lane3`` needs over 1,000 ps.
     - medium, timing and skew missed
     - The trunk runs to the channel centre and a balanced tree gives every top sink one
       latency target.
     - sign-off clocks check at SS and FF, flat timing script on the ``u_lane3`` and
       ``u_lane7`` credit paths and steer_reg to ``u_lane7`` at 930 and 897 ps
     - not run yet, because the top has no clock tree
   * - R9
     - The placeholder power of the fakeram Liberty views and the specification figure are both
       counted, so a 2.5 mW macro counts about 5.5 mW.
     - medium, power and IR overstated
     - The flow and sign-off read Liberty copies without power groups, so each macro counts its
       figure. Every SRAM clock is gated on its access enable.
     - sign-off power and IR checks on the ``+test=power`` activity (the workload's first two rounds)
     - Liberty copies are in the flow, power and IR not run yet
   * - S1
     - A discarded snapshot took the one-time integration mark with it, and one lane merged two
       integrations into one image.
     - high, wrong image
     - Every first beat carries the integration number, and a lane starts a new image when the
       number changes.
     - ``+test=framing``, ``+test=integration_backpressure``
     - passes in the sign-off bench
   * - S2
     - The channelizer leaves reset after the imager and misses the initial credits, so the link
       runs with fewer than 8 credits or none.
     - high, the link stops
     - The imager holds the link for 64 cycles before the initial credits, and the integration
       notes bound the channelizer's reset.
     - ``+test=reset_core``, ``+test=credit``
     - passes in the sign-off bench
   * - S3
     - A restarted lane adds new snapshots to the image left from before its stop. A lane first
       started before any sync adds to uninitialized memory.
     - medium, wrong image
     - A stop discards the open image, and the first snapshot after every start writes.
     - ``+test=integration_backpressure``
     - passes in the sign-off bench
   * - S4
     - A reset of ``presetn`` alone changes a core register. The asynchronous assertion
       reaches synchronous-reset flops with different delays. When ``presetn`` falls just after
       the edge that samples a write's setup phase, the master, reset with it, clears ``psel``,
       ``penable`` and ``pwdata`` while the bridge still runs, and the bridge sends the core a
       write of the cleared data.
     - medium, spurious register access
     - Two ordinary flops after each reset synchronizer make the assertion clocked. The bridge
       holds its address, data, write flag and strobes from the edge that raises ``req`` until
       ``req`` falls, so a request carries the pins sampled with the ``psel`` that started it.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_apb_cut`` (a master that
       clears ``psel``, ``penable`` and ``pwdata`` with ``presetn`` has writes to ``CONFIG``
       and to a lane staging word cut at the end of the setup phase and one and two cycles
       later, and each read-back must give the old or the new value), sign-off timing of the
       reset paths
     - ``reset_core`` and ``reset_apb`` pass in the sign-off bench. ``reset_apb_cut`` fails on
       the bridge that loaded its words at every edge and passes on the one that holds them, in
       the top's 930 ps sign-off bench (``runs/apb_reset_cut.rst``), whose slack check also times
       the reset paths to their bound and passes
   * - S5
     - Two running lanes on one channel both take a beat and both return a credit, and the link
       gains credits until a buffer is overwritten.
     - high, data corrupted
     - A ``LANE_CTRL`` write that would leave two running lanes on one channel is refused with
       ``pslverr``.
     - ``+test=apb``
     - passes in the sign-off bench
   * - T1
     - The credit register is clocked at the lanes' latency, and with the 65% output delay its
       latency, clock-to-Q and wire must fit in 295.5 ps at 930 ps. At the plan's trunk rate the
       register's clock alone takes about 314 ps, so ``ing_credit`` misses setup.
     - high, ingest link fails
     - None. The case rests on the plan's trunk estimate, and the built tree reaches the west
       strip earlier. Sign-off times ``ing_credit`` against its budget at both periods.
     - sign-off port timing (``setup`` and ``clocks``) at 930 and 897 ps
     - sign-off setup passes on top 15 at 930 ps, ``ing_credit`` included; its hold misses at FF
       on the ingest inputs are listed in ``signoff/pending``
   * - T2
     - The tree is frozen after base sign-off. A base tree whose lane-edge skew is 45 to 46.5 ps
       passes at 930 ps and fails the 44.85 ps limit at 897 ps, which no ECO round can change.
     - high, the 897 ps revision cannot sign off
     - The tree is judged against 44.85 ps at both corners from the tree stage on, with margin
       left for routing.
     - flat timing skew by lane at the tree stage and on both routed revisions
     - missed at the tree stage (45.0 ps at FF); flat timing on the routed top reads at most 31.5
       ps at 930 ps and 30.4 ps at 897 ps
   * - T3
     - The first ECO round adds clock delay stages, and the clock tree is frozen for ECO rounds.
     - medium, ECO not acceptable
     - None. The 930 ps rounds are part of the base build and run before base sign-off. The
       897 ps rounds leave the tree as it is, and the ECO revision's sign-off holds the tree to
       the base in its frozen table.
     - ``signoff run signoff/silverfish-eco.toml`` (frozen check)
     - the frozen check passes on top 15's 897 ps revision
   * - T4
     - A fence admits only its own cells. The tree builder's buffers for a gate's 33 sinks, and
       any hold buffers on the short read-data nets, must stand outside the box, so those nets
       leave the box and come back.
     - low, extra wire
     - None. The box is small, so the buffers stand within a few microns of it. The tree stage's
       clock report compares the return gates' chains stage for stage, and hold is repaired and
       signed off as for any other path.
     - tree stage clock report, flat timing hold at FF
     - 65 hold buffers on the lanes' read data into the boxes; flat hold at FF into
       ``g_return[2]`` +9.7 ps on the path of record
   * - T5
     - The channel holds 44 rows. Two boxes of 10 rows against the lane edges leave 24 rows
       between them, not 20, unless the boxes stand off the lane edge.
     - low, plan and script disagree
     - The plan now states that each box starts outside the lane's 2-row halo, which leaves 20
       rows between the boxes.
     - ``make top-check-floorplan``, the floorplan log's box coordinates
     - the floorplan log puts the boxes at y 162.540 and 170.640 um; ``make top-check-floorplan``
       passed on top 15
   * - U1
     - The plan's estimate of the credit return, about 820 ps with the top clock balanced,
       leaves 40 ps at 860 ps, under the 43 ps of crossing skew allowed, and ``credit_q`` must
       also reach its pin within 35% of the period.
     - medium, the credit bound could miss at 860 ps
     - None to the design. The estimate was the plan's; the specification now gives the
       measured figures.
     - flat timing at 860 ps (``u_lane3_to_credit``, ``u_lane7_to_credit``), sign-off
       ``output_setup`` at SS
     - trial on the released base: +178 ps and +191 ps of setup at SS, ``ing_credit`` output
       +29.6 ps; the new base not run yet
   * - U2
     - The floorplan table gives the plan's first sizes (596 x 298 um, columns 142 um apart),
       which the frozen lane (145.152 x 158.220 um) does not fit, and the steering box centre of
       x = 297 um then falls east of lane 3's edge.
     - medium, the document misleads
     - The specification now gives the frozen outline's strips, columns and channel. The box
       positions come from the database by query, so the build was right.
     - the floorplan log's box coordinates
     - the new base's floorplan log puts the steering box at x 284.5 to 309.6 um and lane 3's
       ``vin_valid`` pin at x 594.2 um, inside its column (504.6 to 649.7 um)
   * - U3
     - The Vt steps may change "the two buffers ahead" of a group. If those are shared, such as
       a branch buffer, a step on one group moves every leaf behind it, which the group's own
       probe does not see.
     - medium, a tuned group could be moved
     - ``flow/silverfish/clock_balance.tcl`` takes a buffer ahead of a group only where its
       output drives nothing else, and the specification now says so.
     - the balance log (``FLW-0966``) and the routed clock report at SS and FF
       (``make top-clock-report``)
     - trial on the released base: 88 steps, none on a branch buffer; the new base not run yet
   * - U4
     - The answer registers move about 440 um from the APB bridge. A one-period bound written as
       a plain ``set_max_delay`` would count the core clock's insertion, and the ``ack`` feedback
       from the synchronized request now runs about 440 um in one cycle.
     - medium, an untimed or missed path
     - None. Both crossings keep ``-ignore_clock_latency`` with ``set_false_path -hold`` and a
       written reason in the SDC. The feedback is a plain one-cycle path, timed in every mode.
     - sign-off ``slack`` and ``exceptions`` on the new base
     - not run yet
   * - U5
     - The clocking section says nothing tunes one column against another, while the balance
       now steps each column tap towards the latest.
     - low, the document contradicts itself
     - Reworded: the tree stage tunes no column, the routed balance does.
     - the balance log (``FLW-0966``, ``FLW-0967``)
     - trial on the released base: columns 2 and 3 took one step and one stage each
   * - U6
     - The answer box is said to stand near the middle of the return boxes, but its position is
       not given, and a box far from the middle lengthens the run from the far lanes.
     - low, the document is vague
     - The specification gives the box (x 310.7 to 319.9 um) and the middle of the return boxes
       (295.5 um).
     - sign-off setup into ``u_registers.ack_rdata`` at SS
     - not run yet
   * - U7
     - The derate on a mean latency of 650 to 660 ps is given as 65 ps in one place and 66 ps in
       another, and the trial's worst ingest path carried 188 ps of data where a balanced clock
       leaves 186 ps.
     - low, figures disagree; the path needs an ECO step
     - The figures now agree. The port windows of the ECO rounds take window buffers out where
       setup needs it, and the path has about 25 ps of hold to give at FF.
     - sign-off ``slack`` at SS and FF on the 860 ps grade
     - not run yet
