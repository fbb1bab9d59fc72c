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

Incremental global routing passed, and no cell was added, removed, resized or moved. Detailed routing of the
whole top then ran with the routing of all other nets in place; the 395 nets include the tie nets that lost loads.
See the end of this record for how far it got.

Faults found
------------

- The spare gates and ties of this base have no supply connection in the database (slice route 10 and top route 7
  give the cause, fixed in be34b7f), so the spares that the change took are unconnected to VDD and VSS in the
  database as well.
- A new flop's QN was first taken as the complement of the spare's QN, which inverted every use of the new
  registers' outputs (found by ``--verify`` on the globally placed top, fixed in 2c8de9d). The solver also took a
  spare as another register than the one it holds until the prover learnt the mapping.

Not run: ORFS's final report and GDS of the trial, its sign-off run (``-D variant=eco``, with ``frozen``,
``equiv`` and ``rtl``), timing and drop before and after, and the project's scripts on it. The release's ``make
signoff`` runs the stage on the final base with all of these.
