Four-state reset run 1
======================

``make four-state`` at commit 1583f71: Icarus Verilog 13 runs ``tests/four_state/reset_tb.sv`` on the RTL from
unknown values, both clocks running with aligned edges, every input at 0, and both resets at their minimum lengths.

::

   together        FOUR-STATE PASS   (slice_ready up 35 cycles after release)
   core then AXI   FAIL  s_axi_awready, s_axi_wready unknown at edge 83, s_axi_arready at edge 213, no response
   AXI then core   FAIL  the same

Cause. The bridge's three handshake toggles (``request_toggle`` on axi_clk, ``taken_toggle`` and
``response_toggle`` on clk) were reset by copying each other. A constant entered only through
``axi_rst_n & request_toggle``, which needs the core reset to overlap the synchronized AXI reset. When the resets
do not overlap, all three stay unknown, so ``core_idle`` is unknown and the first offered write makes
``s_axi_awready`` unknown. In silicon the copies agree from any start, so this is pessimism of the simulation
rather than a functional fault, but it breaks the rule that every control flop leaves reset known.

Fix (commit ef9d7b9). The core reset clears all three toggles, ``request_toggle`` on every axi_clk edge that sees
it. An AXI reset alone still copies ``taken_toggle``, so neither half replays a request.

::

   together        FOUR-STATE PASS
   core then AXI   FOUR-STATE PASS
   AXI then core   FOUR-STATE PASS
   four-state-bad: fails as expected on four_state_axi_reset_early.expected and four_state_enq_valid_unknown.expected

``signoff run --only lock,design,bench`` passes at both levels after the fix. The run has no traffic, so only the
reset values of the pipeline are covered, and Icarus takes ``if (X)`` as false, which can hide an unknown.
