Partition placement
===================

The first placement of ``link_port`` missed every clock by far:

.. code-block:: text

   core_clk   max  slow  wns -287.277924 tns     -16866.5 failing 147
   rx_fclk    max  slow  wns -699.699280 tns     -21823.5 failing 32
   tx_clk     max  slow  wns -725.724060 tns     -22463.6 failing 32

The 32 failing endpoints of each link clock were port paths. That run was on
an early RTL and before the flow placed the launch and capture flops in a band
under their pins; which of the two changes cured them was not separated. The
placement at 93c0b4d, with both, meets them.

Setup repair before the clock tree was then tried and took core_clk from
+114 ps to -1,755 ps. It had strung over 100 buffers along the synchronized
reset, chasing paths in the "path delay" group that exist only in the flow's
combined SDC: the tester's 3,000 ps input delay of shift mode stacked on the
909 ps bound from ``core_rst_n`` of functional mode. Setup repair before the
tree is therefore off, and the combined pass now keeps the reset ports to
their functional bound and times ``scan_en`` as a tester input, which also
removed 4,600 unconstrained scan-enable pins that stopped ``make ci-flow``.

.. list-table::
   :header-rows: 1

   * - Clock
     - First placement
     - Placement at 93c0b4d
   * - core_clk setup
     - -287 ps
     - +169 ps
   * - tx_clk setup
     - -726 ps
     - +272 ps
   * - rx_fclk setup
     - -700 ps
     - +299 ps
   * - core_clk hold (fast, no tree)
     - +4.8 ps
     - -13.2 ps, 28 endpoints

The forwarded-clock window (tx_fclk, -101 ps on 144 endpoints) cannot be
judged before the tree: with ideal clocks the forwarded clock leaves at 0
while the data leaves after a clock-to-output. The same combined SDC still
stacks the tester's output delay on the bound of ``link_rst_req`` and of the
test-mode bypass of the reset synchronizer, which shows as -2,379 ps in the
"path delay" group; these paths do not exist in either sign-off mode. Hold is
not repaired before the tree.
