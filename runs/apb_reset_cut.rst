APB write cut by presetn
========================

A reset of ``presetn`` alone must leave the core registers as they were, or apply a write in
flight once. With a master whose PSEL, PENABLE and PWDATA registers clear as ``presetn`` falls,
the bridge of ``f696b5e`` applied a write of 0 that the master never issued.

Cause
-----

The bridge loaded its pin registers, which are also the request words, at every ``pclk`` edge.
It starts an access on ``psel_q`` as sampled one edge earlier, so the request took its words
from the pins one edge after the edge that saw the access. When ``presetn`` falls just after the
edge that samples a write's setup phase, the master's write data is already 0 at the next edge,
and the bridge's own reset arrives only at the third edge through the two plain flops of
``reset_sync``. The core then captured the request on its synchronized ``req`` and executed it.

Fix
---

The words now load only while the bridge's next state is not BUSY (``89c3c61``), so they come
from the same samples as the ``psel_q`` that starts the access and stay unchanged while ``req``
is high. The assertion ``request_held`` in the bridge checks the second half. We checked the
other registers that carry a request or an answer between ``pclk`` and ``clk`` for the same
order of load and decision: the core's captured request loads on the synchronized request, whose
words are held, and its answer words load at the edge that raises ``ack``, so neither has it.

Bench runs
----------

The test ``reset_apb_cut`` (``c2f9d7f``) cuts a write to ``CONFIG`` and one to lane 5's
``GAIN_SEED_1`` at the setup-phase edge and one and two edges later, six trials each, with
``presetn`` low for 16 to 25 ``pclk`` cycles. The read-back must be the old or the new value.
It was built with the sign-off bench's Verilator command in a scratch tree.

On the bridge of ``f696b5e``::

    BENCH FAIL cycle 690 reset_apb_cut: trial 0: 0004 reads 00000000 after a write of 00000010 over 00000060 was cut 0 edges after its setup phase, presetn low 16 cycles
    BENCH FAIL cycle 1399 reset_apb_cut: trial 1: 6024 reads 00000000 after a write of 1e000001 over 71000001 was cut 0 edges after its setup phase, presetn low 23 cycles
    BENCH FAIL reset_apb_cut: 2 errors

The bench stops 2,000 cycles after its first error. A scratch copy without that stop failed 4 of
the 12 trials, the other two in the back-to-back round at one edge into the access phase.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - ``f696b5e``
     - ``89c3c61``
   * - ``reset_apb_cut``, reset length 16
     - FAIL, 2 errors
     - PASS
   * - ``reset_apb_cut``, reset lengths 19 and 25
     - FAIL (21: 2 errors)
     - PASS
   * - ``apb``, ``reset_apb``
     -
     - PASS
   * - ``signoff run --only lock,design,bench`` (9 tests)
     -
     - PASS, 13 of 13 items

On the mended bridge the cut write was applied in 2 of 4 trials at the setup-phase edge and in
every trial one and two edges later.

Not covered
-----------

- A write applied twice would read as the new value, since both targets are plain staging
  words. ``reset_apb`` judges commit words, but with a master that keeps PWDATA.
- A master whose reset lands within a flop's setup or hold window of a ``pclk`` edge can give a
  request whose bits mix old and new samples. A zero-delay bench cannot show it, and the bench
  cuts 1 ns after the edge.
- ``pready`` can rise for one cycle after ``presetn`` falls, when the core answers an access cut
  two edges into its access phase before the bridge's own reset arrives. The bench judges the
  outputs from the third edge on.
- ``reset_apb`` holds ``presetn`` low for 3 ``pclk`` cycles, below the 16 that the interface
  asks for.
- Found by reading the RTL and not simulated: a table commit that has reached a lane when
  ``rst_n`` falls can still write the table SRAM, because the lane's reset arrives two cycles
  after the core's and does not gate the write, while the access ends with ``pslverr``. The
  interface said then that a write with ``pslverr`` has no effect. It now names this case as the
  one exception (Resets, ``rst_n`` alone, APB row), and the bench has no test of it.

Layout runs of the mended RTL
-----------------------------

The lane's RTL is unchanged, and its runs repeated release 1.1's figures exactly. The top was
built again from its RTL by one ``make signoff`` (``scripts/signoff.sh``) started at
``89c3c61``, in a build that began empty, at the thread counts of the runs of record. The 860 ps
branch of that run was stopped before its first step. Step times: the lane to GDS 75 min, the
top to GDS 96 min (global routing needed its 30 extra iterations and ended with no overflow),
the top's 930 ps rounds 64 min and its 897 ps rounds 45 min (two rounds, the third finding nothing to repair).

The 930 ps rounds started from -37.3 ps of setup at SS (a clock balance of 69 Vt steps and
delay stages before most leaf buffers) and ended at +6.6 ps, with +4.4 ps at the port
references and +3.5 ps of hold at FF::

    [INFO FLW-0951] ECO after 4    slow  setup     6.6 ps  TNS      0.0 ps  hold    16.7 ps  port setup at the references     4.4 ps
    [INFO FLW-0951] ECO after 4    fast  setup   126.3 ps  TNS      0.0 ps  hold     3.5 ps  port setup at the references 1000000000.0 ps

The top's whole sign-off at 930 ps passed 29 checks and failed the record check only::

    fail cell_area_um2: 2357.9, recorded as 2268.3 (within 45.4)
    fail wire_length_um: 3.8255e+05, recorded as 3.7175e+05 (within 7.44e+03)

The 897 ps revision's whole sign-off passed 30 checks and failed the record check the same way
(2,357.9 against 2,265.2 um2). The recorded figures came from the earlier RTL's build. We renewed
them with ``signoff run CONFIG --only size,placement,routing,record --record`` for both
revisions, and the same checks then passed without the flag. After the bench change of
``5789f07`` (``runs/mutants.rst``), a whole ``signoff run`` of each top revision on the same
databases gave::

    SIGNOFF PASS silverfish: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS silverfish-eco: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 930 ps
     - 897 ps
   * - sign-off setup / hold, SS/TT/FF
     - +4.95 / +3.69 ps
     - +2.30 / +3.55 ps
   * - flat timing, setup at SS / hold at FF
     - +5.99 / +3.03 ps
     - +3.93 / +0.88 ps
   * - crossing paths, setup / hold, worst of SS and FF
     - +16.96 / +5.97 ps
     - +6.72 / +6.21 ps
   * - steering / return skew by lane
     - 21.6 / 23.0 ps
     - 21.5 / 23.4 ps
   * - instances touched by the 897 ps rounds, top / lane
     -
     - 52 (0.39%) / 34 (0.07%)
   * - top static IR drop
     - 1.35% (9.44 mV)
     - 1.38% (9.63 mV)
   * - top clock-pin slew at TT, port-register skew at SS
     - 42.6 ps, 31.8 ps
     - 42.6 ps, 31.6 ps
   * - scan shift, lane and top chains
     - PASS
     - PASS

The top has 984 hold buffers at 930 ps (``scripts/hold_buffers.py``), 256 of them on the lanes'
``cfg_rdata`` returns.
