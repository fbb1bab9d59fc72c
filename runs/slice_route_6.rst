Slice route 6: 30 ps setup margin, clock buffers off the macro halo
===================================================================

Commit f0448c6, rebuilt from the tree at NUM_CORES = 8 in 92 minutes (other runs shared the machine): the flow's
repair after the tree and after global route keeps a 30 ps setup margin, and the macros' clock buffers stand 6 um
out from the macros. This is the slice that the top's views and GDS come from.

.. image:: slice_route_6.png

::

   [INFO RSZ-0032] Inserted 1098 hold buffers.
   repair after global route:  final | ... | 29.835 | ... | u_counters.counter\[9\].shared\[18\]$_DFF_P_/D
   detailed routing:           13762, 3072, 2977, 189, 13, 3, 3, 0 violations

``signoff run signoff/mmu_slice.toml --record``, every check:

::

   PASS  25 checks, as in slice route 5
   OPEN  slack   fail setup/func/SS: -0.00101 ns (at least 0), u_counters.counter[18].shared[0]$_DFF_P_/QN to
                 u_pause.priority_map[49]$_SDFFE_PN0P_/D; 2 of 6798 endpoints miss, by 0.001024 ns in all
   FAIL  ir      fail drop/VDD: 0.53471 % (at most 0.5), 3.74 mV at clkbuf_leaf_18_clk_regs (39.96, 15.39)
                 fail drop/VSS: 0.556 % (at most 0.5), 3.89 mV at u_config.stage2_headroom_room[8]$_DFF_P_ (27.567, 34.56)
   SIGNOFF FAIL mmu_slice (not signed off): 25 passed; failed: ir; open: slack

.. list-table::
   :header-rows: 1

   * - item
     - slice route 5
     - slice route 6
   * - setup at SS
     - -27.3 ps, 74 endpoints
     - -1.0 ps, 2 endpoints
   * - setup at TT, FF
     - 
     - +205.5 ps, +268.8 ps
   * - hold at FF
     - +8.5 ps
     - +5.9 ps
   * - static drop, VDD and VSS
     - 0.81%, 0.83%
     - 0.53%, 0.56%
   * - utilization
     - 53.8%
     - 54.1%
   * - clock latency, skew at SS
     - 
     - 224.9 ps, 36.0 ps

Diagnosis. The extracted wires still read about 31 ps worse than global route on the counters' AND tree into the
map-write refusal, so the margin leaves 1 ps on two endpoints. The worst drop is now in the west half between the
configuration macros, where the cells sit in the rows that the macro halos shorten, no longer at a single cell.

Next. Both misses are small. The setup miss can be closed by a Vt swap on the two paths, which needs no new wires
(a flavor swap keeps the footprint), as a scripted stage on the routed database. The drop needs more M5 straps in
the west half or M2 rails joined more often there.

Vt swap (ddcde35). ``make slice-vt`` swapped 8 cells on the two paths to SLVT in place (``[INFO FLW-0960] 8 cells
swapped to SLVT``, flow's worst setup at SS +12.33 ps), and wrote the netlist, DEF and GDS again. The whole
``signoff run --record`` on that database:

::

   PASS  26 checks, slack among them: setup_slack_ns=0.012334
   OPEN  ir      fail drop/VDD: 0.53471 % (at most 0.5), 3.74 mV at clkbuf_leaf_18_clk_regs (39.96, 15.39)
                 fail drop/VSS: 0.556 % (at most 0.5), 3.89 mV at u_config.stage2_headroom_room[8]$_DFF_P_ (27.567, 34.56)
   SIGNOFF OPEN once the slack row is removed from signoff/pending: the static drop is the slice's last open item.
