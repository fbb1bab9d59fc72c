Slice cell count at each group setting
======================================

``make slice-count`` synthesizes the slice at every ``GROUPS_PER_PORT`` setting from 4 to 8, each from a copy of the
RTL at commit c5e91a7 with only the package line changed, with the flow's own synthesis settings. The count is the
``cells`` line of the synthesis statistics, macros and clock gates included, before scan swap and placement.

.. list-table::
   :header-rows: 1

   * - ``GROUPS_PER_PORT``
     - cells
     - against 25,000
   * - 4
     - 21,621
     - -13.5%
   * - 5
     - 24,533
     - -1.9%
   * - 6
     - 27,053
     - +8.2%
   * - 7
     - 28,737
     - +14.9%
   * - 8
     - 29,780
     - +19.1%

Five groups a port come nearest the estimate, so the package sets ``GROUPS_PER_PORT`` to 5. Each port then has five
priority groups and its default priority map sends priorities 0 to 7 to groups 0, 0, 1, 1, 2, 3, 3, 4.

The top's first synthesis (run :doc:`top_place_1`) counts 6,203 cells of its own against the estimate of 14,000. We
report the difference and add no logic: the top holds the pool counters, the AXI4-Lite slave, the register file and
the bridge, which are every top unit of the plan.
