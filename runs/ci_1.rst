CI rehearsals
=============

``.ci/run`` in a fresh clone at commit 7625f9b, with an empty HOME and ``NUM_CORES=4``, on a machine shared with a
slice routing run. It passed in 17 min 16 s (57 min of CPU). The function half (model tests, both levels' function
checks, top mutants) and the flow half ran side by side.

::

   97 passed in 3.24s
   PASS  bench        16 of 16 items passed, 47 s          (mmu_top)
   PASS  mutants      2 of 2 items passed, 364 s           (mmu_top)
   PASS  bench        15 of 15 items passed, 32 s          (mmu_slice)
   flow check: 1 SDC files, 10 stage logs, 10231 endpoints (0 unconstrained), 5 macros, 51138 supply pins
   FLOW CHECK PASS
   TARGETS PASS                                            (global placement)
   slice_targets fails as expected on targets_bad.expected
   slice_targets fails as expected on outline_bad.expected
   flow_check fails as expected on flow_bad.expected
   TARGETS PASS                                            (detailed placement)
   SIGNOFF PARTIAL mmu_slice (not signed off): 5 passed    (--early)
   SIGNOFF PARTIAL mmu_top (not signed off): 5 passed      (--early)

The placed slice matched slice placement 4 to the figure (24,350 cells, 48.0%, WNS +5.2 ps).

The first attempt failed in the flow's own make (``No rule to make target .../2_1_floorplan.sdc``), because the
outer ``make -j2`` shared its jobs with it. The flow steps now run at ``-j1``.

Rehearsal 2
-----------

``.ci/run`` in a fresh clone at commit c36e645 (the bridge reset fix, the four-state check in CI, every slice
faulty in the BIST fault run), NUM_CORES = 4, beside a slice rebuild at 8 cores. It passed in 14 min 37 s.

::

   PASS  bench        16 of 16 items passed, 36 s          (mmu_top)
   PASS  mutants      2 of 2 items passed, 271 s           (mmu_top)
   PASS  bench        15 of 15 items passed, 39 s          (mmu_slice)
   four_state: PASS (together, core then AXI, AXI then core), and both bad inputs fail as expected
   FLOW CHECK PASS, TARGETS PASS (global and detailed placement), the three bad copies fail as expected
   SIGNOFF PARTIAL mmu_slice (not signed off): 5 passed    (--early)
   SIGNOFF PARTIAL mmu_top (not signed off): 5 passed      (--early)

Rehearsal 3
-----------

``.ci/run`` in a fresh clone at commit e384e28 (the scan flush rules included, nothing else of CI changed), at the
default NUM_CORES of 8 on an idle machine. It passed in 14 min 47 s with the same verdicts as rehearsal 2.

Rehearsal 4
-----------

``.ci/run`` in a fresh clone at commit ad25050 (the top's placement now inserts the band repeater stations), with
HOME empty and NUM_CORES = 4, while the top's detailed routing ran beside it at 10 threads. It passed in 32 min 9 s:
the bench, mutants (464 s) and coverage at the top, the four-state check and its two bad inputs, both levels placed
with the flow and target checks and their bad copies, and ``signoff --early`` at both levels. The time is over the
20 minute aim because of the shared machine and the halved thread count, and has not been measured again on an idle
machine.

Rehearsal 5
-----------

``.ci/run`` in a fresh clone at commit 97117d3, the first with ``make ci`` in three parallel parts (the top's
function checks with mutants; the model tests, the four-state check and the slice's function checks; and the flow
part, in which the slice's checks run beside the top's placement once the slice is placed). HOME was empty and
NUM_CORES 4, and a top sign-off run and a top detailed route at 6 threads shared the machine. It passed in 36 min
13 s, with every verdict of rehearsal 4:

::

   97 passed in 7.03s
   PASS  bench        16 of 16 items passed, 154 s          (mmu_top)
   PASS  coverage     5 of 5 items passed, 189 s            (mmu_top)
   PASS  mutants      2 of 2 items passed, 725 s            (mmu_top)
   PASS  bench        15 of 15 items passed, 169 s          (mmu_slice)
   four_state: PASS (three orders), and both bad inputs fail as expected
   FLOW CHECK PASS, TARGETS PASS (global and detailed placement), the three bad copies fail as expected
   SIGNOFF PARTIAL mmu_slice (not signed off): 4 passed      (--early)
   SIGNOFF PARTIAL mmu_top (not signed off): 4 passed        (--early)

The time says nothing of the 20 minute aim, since the machine was shared; the split has not been timed on an idle
machine.

Rehearsal 6
-----------

``.ci/run`` in a fresh clone at commit a1225d8, in which the top's flow starts once the slice is through global
placement (views from the globally placed slice, whose abstract is the same file as the routed slice's), beside
the slice's checks and the rest of its placement. HOME was empty and NUM_CORES 4, and the top's route ECO ran
beside it at 10 threads. It passed in 27 min 6 s (1,626 s), with every verdict of rehearsal 5. The flow part was
the longest: the slice reached global placement after 15 min 21 s, and the top's early run ended 11 min 45 s
later; the two function parts had ended at 8 min 33 s.

::

   slice  1_2_yosys 2:51   1_synth 0:59   floorplan 2:14 (four steps)   3_3_place_gp 3:40
   top    views 0:41   synthesis 1:02   floorplan 2:03   3_1 1:12   3_3_place_gp 3:55   3_4 and 3_5 1:04
   SIGNOFF PARTIAL mmu_slice (not signed off): 4 passed      (--early)
   SIGNOFF PARTIAL mmu_top (not signed off): 4 passed        (--early)

A first attempt took the top's views from the slice's floorplan, so that the top could start three minutes
sooner. The top's timing-driven global placement then stopped on ``[CRITICAL RSZ-2008] buffering pin
input2638/Y: wire step options empty`` with a Liberty view timed without any wire, and that order was dropped.
The time of this rehearsal is again from a shared machine; on an idle one it has not been measured.

Rehearsal 7
-----------

``.ci/run`` in a fresh clone at the release commit 93cbfb6 (the same CI order as rehearsal 6), with HOME empty and
the default NUM_CORES of 8, on an idle machine: nothing else of ours ran beside it. It passed in 19 min 40 s
(1,180 s), with every verdict of rehearsal 6. The two function parts ended after 1 min 50 s (slice) and 6 min 23 s
(top, mutants 379 s); the slice reached global placement after 11 min 46 s, and the top's early run ended 7 min
54 s later.

::

   97 passed in 4.59s
   PASS  mutants      2 of 2 items passed, 379 s           (mmu_top)
   slice  1_2_yosys 2:12   3_3_place_gp 3:05
   top    1_2_yosys 0:33   3_3_place_gp 2:21
   SIGNOFF PARTIAL mmu_slice (not signed off): 4 passed      (--early)
   SIGNOFF PARTIAL mmu_top (not signed off): 4 passed        (--early)

The time is 20 s inside the release's 20 minutes, so any growth of the flow part takes CI over it.

Rehearsal 8
-----------

``.ci/run`` in a fresh clone at commit 86f0b2e (the slice's views now widen their check arcs, which the top's
placement in CI reads), with HOME empty and the default NUM_CORES of 8. The machine was not idle: the IR map (3
threads), flat timing (2 threads), the hand-off views and the bad-input targets ran beside it. It passed in 21
min 20 s (1,280 s), with every verdict of rehearsal 7.

::

   97 passed in 5.25s
   PASS  mutants      2 of 2 items passed, 431 s           (mmu_top)
   [INFO FLW-0983] 960 check tables widened for the level's derates: setup up to 18.0 ps, hold up to 5.1 ps   (views from 3_3_place_gp)
   slice  1_synth 0:40   3_3_place_gp 3:00
   top    1_synth 0:19   3_3_place_gp 3:11
   SIGNOFF PARTIAL mmu_slice (not signed off): 4 passed      (--early)
   SIGNOFF PARTIAL mmu_top (not signed off): 4 passed        (--early)

It is 1 min 20 s over the 20 minutes that the requirements aim at, on a loaded machine; rehearsal 7 took
1,180 s on an idle one. An idle run with the widened views has not been measured here.

Rehearsal 9
-----------

``.ci/run`` in a fresh clone at commit 2639c2c, with HOME empty and the default NUM_CORES of 8, on an idle
machine: nothing else of ours ran beside it. It passed in 19 min 28 s (1,168 s), with every verdict of
rehearsal 8, 12 s faster than rehearsal 7 with the widened views (mutants 336 s against 379 s).

::

   97 passed in 3.83s
   PASS  mutants      2 of 2 items passed, 336 s           (mmu_top)
   slice  1_synth 0:21   3_3_place_gp 2:43
   top    1_synth 0:19   3_3_place_gp 2:49
   SIGNOFF PARTIAL mmu_slice (not signed off): 4 passed      (--early)
   SIGNOFF PARTIAL mmu_top (not signed off): 4 passed        (--early)

Landing CI after rehearsal 9
----------------------------

The landing of c5b5d88 passed CI in 1,374 s, 2 min 54 s over the 20 minutes that the requirements aim at, on the
landing's own machine. The longest part was the flow: the top was placed in CI only for its early run.

Rehearsals 10 and 11
--------------------

CI now places only the slice, the main partition, as the requirements ask. The top is synthesized on the views
of the globally placed slice and its early run reads that netlist (``signoff help early``: a level that CI doesn't
place, whose taps are not judged). Rehearsal 11 also runs the slice's bad-input target tests beside the rest of its
placement, and its target check beside its early run.

Both ran in a fresh clone with an empty HOME and the default NUM_CORES of 8, beside the slice's detailed routing
at 9 threads (``make signoff`` from a clean checkout), so neither machine was idle.

.. list-table::
   :header-rows: 1

   * - rehearsal
     - commit
     - slice through global placement
     - top early run ended
     - slice early run ended
     - total
   * - 10
     - aad5534
     - about 740 s
     - about 895 s
     - about 1,145 s
     - 1,148 s, passed
   * - 11
     - 94d855f
     - 974 s
     - 1,137 s
     - 1,284 s
     - 1,285 s, passed

Times are from the start of ``.ci/run``, read from the results' file times; rehearsal 10's clone was removed before
its start was read, so its times assume that the run ended 3 s after the slice's early run, as in rehearsal 11. The
machine was more loaded during rehearsal 11: the slice reached global placement about 230 s later, and the function
part's mutants took 498 s against 392 s. After global placement, the slice's part took 405 s in rehearsal 10 and
310 s in rehearsal 11. Every verdict is that of rehearsal 9, except that the top's early run now reads a netlist
(placement not applicable, three checks passing, lock not applicable in a clone outside the project's folder). An
idle rehearsal of this order has not been run.

Landing CI after rehearsal 11
-----------------------------

The landing of 7a7d487, the first with only the slice placed, passed CI in 966 s on the landing's own machine.

Rehearsal 12
------------

``.ci/run`` in a fresh clone at the release commit bf2c378, with an empty HOME, the default NUM_CORES of 8 and no
other run on the machine. It passed in 15 min 36 s (936 s):

::

   97 passed in 5.68s                                                                   (model tests)
   four_state: PASS in all three reset orders; both bad inputs fail as expected
   SIGNOFF PARTIAL mmu_slice (not signed off): 3 passed; not applicable: lock            (design, bench, coverage)
   SIGNOFF PARTIAL mmu_top (not signed off): 4 passed; not applicable: lock              (with mutants, 374 s)
   FLOW CHECK PASS, TARGETS PASS                                                         (slice placed)
   SIGNOFF PARTIAL mmu_top (not signed off): 3 passed; not applicable: lock, placement    (--early, netlist)
   SIGNOFF PARTIAL mmu_slice (not signed off): 4 passed; not applicable: lock            (--early)


.. list-table::
   :header-rows: 1

   * - part
     - ended, from the start of ``.ci/run``
   * - slice function checks (lock, design, bench, coverage)
     - 114 s
   * - top function checks with mutants
     - 378 s
   * - slice through global placement
     - 643 s
   * - top early run on its netlist
     - 789 s
   * - slice early run, the last part
     - 936 s

Times are read from the results' file times.

Rehearsal 13
------------

The same at 46eb131, which adds the hand-off read-back outside CI: a fresh clone, an empty HOME, the default
NUM_CORES of 8 and no other run on the machine. It passed in 16 min 41 s (1,001 s) with the verdicts of rehearsal
12.

Rehearsal 14
------------

At 5136390, which adds the spare cells to the slice's placement and a fourth part to CI: the base RTL checked
against release 1.1's commit (with its bad input), the patches applied to a copy, and the eco variant's lock,
design and bench. A fresh clone, an empty HOME and the default NUM_CORES of 8, but not an idle machine: a detailed
route of 6 threads and a whole sign-off run of the top shared it. It passed in 23 min 26 s (1,406 s), 77 min of user
time. Every part gave the verdicts of rehearsal 13, the eco variant's bench passed its 16 items, and the slice's
flow check and its bad input passed on the placement with spares. Its time on an idle machine was not measured.

Rehearsal 15
------------

At db77503, which adds ``tests/eco`` to the model tests and the ECO stage's changes (changed-net routing, route
ECO rounds, the spare flops' clock) that CI does not run. A fresh clone, an empty HOME and NUM_CORES of 4, on a
loaded machine: a route ECO and the change's routing at 6 threads each and a sign-off run's drc shared it (load
about 20 on 15 cores). It passed in 26 min 16 s (1,576 s). Its time on an idle machine was not measured.
