Flat timing across the hierarchy
================================

The project's flat sta script (``scripts/flat_timing.tcl`` through ``make
check-flat-timing``) read both netlists with one corner a session, each of
the eight partition copies with the routed partition's extraction by
``read_spef -path``, and the top's constraints in each mode. It ran on the
partition's routed database of commit e9a76aa and on the top after its
clock tree (the two-pass setup run of ``runs/top_route.rst``), whose
parasitics are placement estimates, since the top has not been routed. The
top's netlist and parasitics were exported by ``scripts/export_level.tcl``;
the partition's were the flow's own ``final.v`` and ``final.spef``. The
reports are in ``runs/excerpts/flat_timing_cts_*.txt`` (port 0 stands for
the eight ports, which read alike).

.. list-table:: Flat timing, worst slack (ps) and failing endpoints
   :header-rows: 1

   * - Mode, corner
     - core_clk setup
     - core_clk hold
     - p0_tx_fclk setup / hold
     - scan_clk hold
   * - func, SS
     - -143.7 (498)
     - -121.1 (1,829)
     - +4.7 / +2.3
     -
   * - func, FF
     - +70.4
     - -58.5 (2,668)
     - +10.9 / +9.6
     -
   * - shift, SS
     -
     -
     -
     - -848.3 (4,630)
   * - shift, FF
     -
     -
     -
     - -630.3 (4,701)

The transmit window holds at the top's pins at both corners once a session
loads one corner (+4.7 and +2.3 ps at SS). The flow's own sessions, which
load both, read -171 and -124 ps for the same paths, since they mix the
corners' latencies of the generated forwarded clock.

Core_clk hold is worse flat than in the top's own report (-35 ps), and worse
at SS than at FF. The top was balanced to the timing views of the
partition's first routed database (74e6009), and the partition was routed
again since, with SLVT leaf buffers in the transmit tree and new launch
flops. The top's tree must be balanced again to the new views, and the
paths between the top and the partitions read again, before these figures
mean more than that. Shift-mode hold fails by up to 848 ps. The likely
cause, not yet confirmed by reading the paths, is that the partitions'
scan_clk pins are fed from the port outside the core_clk trunk, so that in
shift mode the partitions and the top are clocked far apart. Neither miss
has been fixed.

The check failed, as it should with negative slack, and ``make own-checks``
was not run as a whole, because the other checks need the routed top.
