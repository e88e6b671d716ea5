Top-level placement
===================

Partition views
---------------

The first placements of the top read -2,208 ps on core_clk, -492 ps on every
rx_fclk and -1,417 ps of hold on every tx_fclk. All of it came through the
partition's timing views. ``write_timing_model`` measures insertion by walking
the clock network even where clocks are ideal, and in the placed partition,
with no tree yet, the clock mux ``u_tx_mux.u_mux`` drove 1,179 registers
through one unbuffered net (594 fF, 4.2 ns slew, 1,930 ps). That delay went
into every clock arc of the view (1,753 to 2,287 ps) and into the tx_clk to
tx_fclk arc (about 2,450 ps). ``set_clock_latency 0`` and
``set_ideal_network`` changed nothing.

``flow/scripts/abstract.tcl`` now walks the clock network from the clock
ports through the muxes and clock gates and annotates those cells and nets
with zero delay and slew, keeping the forwarded clock's output buffer. It
reads ``constraints/link_port.views.sdc`` and writes a slow, a typical and a
fast view, one corner per session. The views are estimates until the
partition has its clock tree.

.. list-table:: Top's own placed timing (ps)
   :header-rows: 1

   * - Clock
     - Before
     - After
   * - core_clk setup
     - -2,208
     - -378 (1,775 endpoints)
   * - core_clk hold
     - -1,742
     - -9.8 (16 endpoints)
   * - p*_rx_fclk setup
     - -492
     - +414
   * - p*_tx_fclk hold
     - -1,417
     - +69
   * - p*_tx_fclk setup
     - -101
     - -101 (ideal generated clock at the top)

The worst core_clk path is an RTL problem: the 208-bit ``ctrl_tx_data`` bus
is built combinationally in ``offset_controller`` from ``route_chiplet`` and
goes to all eight partitions with no register, 884 ps of logic over ten
levels and 283 ps of wire and buffers to the partition pin. It must be
registered at the controller and again near each partition.

Congestion
----------

Global placement of the top ended with 31% of its tiles overflowed. A global
route of the placed top put 92% of the overflow on the horizontal layers
(M2 81,345, M4 54,362, M6 19,040 of 168,908), which were 93% used on
average. About 1,250 to 1,400 nets cross each vertical cut of the strip's
west half and 1,600 to 2,134 its middle: the ``ctrl_tx_data`` broadcast, the
COUNTS buses from every port into the offset controller and the packer's send
buses. The partition views block M1 to M6, so east-west wiring has only the
strip, and each landing macro pair blocks M1 to M4 over 28 um of it.

A strip of 70.7 um in place of 50.5 um was tried:

.. list-table::
   :header-rows: 1

   * - Strip
     - 50.5 um (56%)
     - 70.7 um (40%)
   * - Global routing overflow
     - 168,908
     - 45,468
   * - M2 / M4 / M6 usage
     - 97% / 95% / 87%
     - 66% / 74% / 74%

It still overflowed and left the top at 40% against the specification's 56%,
so it was not kept. The cause is the wiring that the RTL asks for, and the
next changes are in the RTL (register and narrow the ``ctrl_tx_data``
broadcast, let each partition's COUNTS reach the controller serially) and in
the partition's north-edge pin order, matched to the logic that drives it.
Detailed routing was not started.
