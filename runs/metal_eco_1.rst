Metal ECO 1: the pool exhaustion interrupt on a development base
================================================================

A trial of the ECO stage's scripts (``flow/eco``, commit 31844b3) on the detailed-routed top of top route 7,
``5_2_route_pre_eco.odb`` (the router's result before the flow's own timing repair), with the patched RTL of
eco_function_1 synthesized as ``make eco-synth`` does it. It is not the change of release 1.2, which ``make
signoff`` makes on the final base. The netlist and DEF of the database were written with the final step's net
renaming, and ``patch.py``, then ``apply.tcl`` in the flow's ``run`` target at 6 threads, ran on them by hand.

Patch
-----

::

   eco: 7 changed points, 15 new registers, 0 removed; 106 cells copied, mapped to
        {'$_NAND_': 80, '$_NOR_': 46, '$_NOT_': 21, '$_AOI3_': 28, '$_OAI4_': 7, '$_OAI3_': 10}
   # patch: 106 synthesized cells copied, 192 spare gates and 15 spare flops, 141 base nets taken

The changed points are the AXI half's ``irq`` register and the read data register of the bridge at bits 24 to 28
and bit 4 (the revision). The five read-data bits and ``irq`` are built on their base net ORed with the new term,
which the solver proved equal to the new function, since the patch RTL keeps the base's interrupt term and read
data as nets of their own. Before that form existed the same change copied 150 cells, the whole read multiplexer
and the 24-term interrupt OR among them.

.. list-table:: Spares used and left (the whole top)
   :header-rows: 1

   * - cell
     - used
     - left
   * - ``SDFHx1`` (flops)
     - 15
     - 29 of 44
   * - ``NAND2x1``
     - 80
     - 136 of 216
   * - ``NOR2x1``
     - 46
     - 122 of 168
   * - ``INVx1``
     - 21
     - 99 of 120
   * - ``AOI21x1``
     - 28
     - 16 of 44
   * - ``OAI21x1``
     - 10
     - 34 of 44
   * - ``OAI22x1``
     - 7
     - 17 of 24
   * - ``AOI22x1``, ``XOR2x2``, ``BUFx2``, ``HB2xp67``
     - 0
     - all

188 of the 192 gates and all 15 flops came from band clusters 1 to 5. Two gates went to the north strip cluster
next to the AXI half's ``irq`` register, and two to the east column cluster beside slice 1, the nearest free spares
to the mean place of what each connects. The band's AOI21 are the scarcest type after this change (8 left in the
band).

Check of the connections
------------------------

The 629 connections of ``edits.tcl`` applied without an error to the database, through the same procedures as
``apply.tcl``. The netlist written after them was compared with the synthesized patched RTL by ``patch.py --verify``,
with the new registers taken as the spares that hold them::

   eco: 3297 points proved equal, 0 differ, 0 registers unmatched

The same comparison of the unpatched base (``eco-verify-bad``) fails, as it must::

   eco: 3282 points proved equal, 22 differ, 0 registers unmatched

Routing
-------

``apply.tcl`` wired the spares, released and held again the dont_touch of the spares and tie nets, and took the
wires off every net whose pins changed::

   [INFO FLW-1094] ECO: 395 nets routed again

Incremental global routing passed, and no cell was added, removed, resized or moved (``apply.tcl`` compares every
cell's master, place and orientation before and after and stops otherwise). Detailed routing of the whole top then
ran with the routing of all other nets in place; the 395 nets include the tie nets that lost loads. It converged
and the database was written::

   iterations:  ... 1,235 (1st), 129 (2nd), 16 (3rd), 9, 9, 0 violations
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:37:54, elapsed time = 01:40:48
   Total wire length = 215966 um (M2 9,399, M3 20,670, M4 39,792, M5 6,978, M6 14,548, M7 124,577; M1, M8, M9 0)

The router took 1 h 41 min at 6 threads, beside a sign-off run and CI, because a detailed route of a routed top
runs every tile again however small the change. Its wires lie on M2 to M7 only, the top's routing layers, and on
their vias. The total grew from 207,704 um after the base's own detailed route, which is more than the new nets
need: the router also redrew neighbours of the changed nets (the base had been routed again after this copy by
the flow's own route ECO, so the two totals are not of the same database either).

Faults found
------------

- The spare gates and ties of this base have no supply connection in the database (slice route 10 and top route 7
  give the cause, fixed in be34b7f), so the spares that the change took are unconnected to VDD and VSS in the
  database as well.
- A new flop's QN was first taken as the complement of the spare's QN, which inverted every use of the new
  registers' outputs (found by ``--verify`` on the globally placed top, fixed in 2c8de9d). The solver also took a
  spare as another register than the one it holds until the prover learnt the mapping.

Not run: ORFS's final report and GDS of the trial, its sign-off run (``-D variant=eco``, with ``frozen``,
``equiv`` and ``rtl``), timing and drop before and after, the layers changed as ``frozen`` counts them, hold and
setup on the new paths, and the project's scripts on it. The release's ``make
signoff`` runs the stage on the final base with all of these.
