Partition rebuilt after the rule 3 change
=========================================

The rule 3 change (``b78926a``, ``runs/rule3_abort.rst``) adds an abort
request and its three held fields between ``port_control`` and
``tx_framer``, so the partition was synthesized and built again from its
sources, with the locked limits of ``c2f6a9e`` (a die-area goal of
6,300 um2, no power added to the SRAM macros). Stages and views were run as
``flow/flow.mk`` runs them, five to ten threads.

Outline
-------

The added logic takes 2 rows: 478 rows at 62% where the signed-off
partition had 476, so the die is 48.384 x 130.140 um (6,296.7 um2, within
the 6,300 um2 goal) against 48.384 x 129.600 um.

.. code-block:: text

   outline: cells 3208.9 um2, macros 561.8 um2, core 47.304 x 129.060 um, die 48.384 x 130.140 um

Global routing
--------------

The first build ended global routing with 16 overflowed gcells after its 50
rounds, one each, all in the north-west corner (x 0 to 8.6 um, y 123.7 to
129.4 um), where the send buses drop from the north edge to the send
buffers' pins:

.. code-block:: text

   M2              116772         48511           41.54%             1 /  0 /  5
   M3              215125        137624           63.97%             0 /  1 /  7
   Total           750242        258738           34.49%             3 /  2 / 16
   [ERROR GRT-0116] Global routing finished with congestion.

A keep-out for global placement over that corner (8 um deep, from the core's
west edge to 3 um past the send buffers, ``2b565db``) cleared it; global
routing then ended with no overflow at 33% usage and detailed routing with
no violations after its passes.

Shift-mode hold
---------------

The sign-off run on that build passed every check but one item:

.. code-block:: text

   FAIL  slack        44 of 45 items passed
         fail hold/shift/FF: -0.003392 ns (at least 0), scan_in[1] to
         u_tx_lane.payload[10]$_SDFF_PN0_/SI; 2 of 9190 endpoints miss

The shift-mode hold stage repairs on placement estimates with a 5 ps margin,
and routing took more than that from the scan input's path. A repair stage
on the routed database was tried first (``flow/scripts/eco.tcl`` with the
shift constraints, ``1127f94``): it extracted the routing, found 17
endpoints under the margin and inserted 17 buffers, but its detailed route
read the guides of all 22,839 nets and routed the block again over its
wires, and stood at 626,918 violations at 90% of its first pass, so it was
stopped. The same stage is the top's planned repair after routing, which
therefore does not work as it stands either.

The shift-mode hold stage then took a margin of 12 ps (``c838e86``), and the
partition was built again from that stage (591 hold buffers). Sign-off still
failed the same item, by 3.85 ps on one endpoint:

.. code-block:: text

   FAIL  slack        44 of 45 items passed
         fail hold/shift/FF: -0.00385 ns (at least 0), scan_in[1] to
         u_tx_lane.payload[10]$_SDFF_PN0_/SI; 1 of 9190 endpoints miss

The sign-off report shows the cause. The tester delay of every shift-mode
input counts from the clock's mean arrival, and at the fast corner sign-off
takes a transmit launch register (``u_tx_lane.tx_data[18]``, 144.0 ps) as its
reference, while the first register of the chain is clocked at 178.1 ps.
The scan input reaches it through one hold buffer, 44.9 ps after the
reference, where 48.8 ps were required (the capture clock's 34.1 ps later
arrival, 10 ps of uncertainty and 4.6 ps of hold time). The flow's session loads both
corners and measures that mean on its own terms, so its margin never
reached this path. The hold stage now repairs the scan inputs against 20 ps
less tester delay, as it already did for the reset ports' removal, and the
12 ps margin was taken out again (``43f209d``).

Sign-off
--------

The partition built from the hold stage on with that change (10 threads)
routed with no violations, and its full sign-off run (``signoff run
signoff/link_port.toml --record``, at ``9e67e76``) ended:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  ir           drop/VDD 0.521 %, drop/VSS 0.47086 % (at most 1)
   PASS  goals        die_area_um2 6296.7 (at most 6300)
   SIGNOFF PASS link_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Partition before and after the rule 3 change (sign-off, SS unless named)
   :header-rows: 1

   * - Figure
     - Before (RTL of ``304986e``)
     - After
   * - die
     - 48.384 x 129.600 um
     - 48.384 x 130.140 um, 6,296.7 um2
   * - placed cells, cell area
     - 22,512
     - 22,443, 3,534.5 um2
   * - core_clk setup / hold at FF
     - flow +37.2 / +3.7 ps
     - flow +39.6 / +3.5 ps; sign-off +47.1 / +2.9 ps
   * - TX window, setup / hold
     - +4.1 / +1.9 ps
     - +4.8 / +1.4 ps (TT +9.2 / +6.7, FF +11.1 / +9.7)
   * - removal in shift mode
     - +62.7 ps
     - +78.9 ps
   * - IR drop, VDD / VSS
     - 0.60%
     - 0.52% / 0.47%
   * - power at TT
     - 27.4 mW, with 1.5 mW added to each send-buffer macro
     - 24.1 mW, each send-buffer macro 5.78 mW by its typical view alone

Each send-buffer macro still draws more than the 1.5 mW that the
specification takes for an SRAM macro.

Not run or not checked
----------------------

The first two builds' sign-off runs were stopped once the slack item had
failed (after 27 and 22 checks); their gatesim, mutants, ir and goals were
not read. The final build's stages were run by hand in the order and with the
commands of ``flow/flow.mk``, since ``make`` would have synthesized the
partition again after a change to the bench's run list in its design file;
the synthesis inputs of the RTL are unchanged. The deck ran on 36 of the
die's 70 windows, as the sign-off draws them. No top has been built on this
partition yet.
