Late clock-gate branches
========================

The routed top of ``e818d4d`` misses the specification's 100 ps of core_clk
skew across the levels (188.3 ps, ``make check-clocks``). The top's own
register arrivals were dumped at the slow corner from its tree stage
(placement estimates), its global routes and its extraction, with the
partitions as their timing views:

.. list-table:: Top registers, core_clk arrival at SS (ps)
   :header-rows: 1

   * - Database
     - Min
     - Median
     - Max
   * - tree stage
     - 395.2
     - 415.0
     - 518.6
   * - global route
     - 401.7
     - 428.0
     - 542.0
   * - final (extracted)
     - 373.9
     - 415.9
     - 536.2

The same 188 registers are later than 480 ps at all three stages (507 ps
on average at the tree stage), so routing is not the cause. They
sit behind eight clock gates, each 26, 21 or 16 registers
(``u_landing2``, ``u_landing3``, ``u_landing4`` and ``u_landing5`` frame
address gates, ``u_offsets.g_base[0]`` and ``[7]``, ``u_packer.g_slot[50]``),
and every one of the eight has a chain of one to three balance cells ahead
of its clock pin. The tree stage sizes those chains at 18 ps a cell while
the gates are measured early, but the steps after it (the partitions'
trunk, the common delay, and the landing macros' clock pins moved onto tree
nets) slow some of the chains' feeding nets, so these gates end 60 to 100 ps
after the registers' mean.

The tree stage now measures the gates again once everything else is in
place, and behind each gate that is late by more than the 10 ps tolerance
takes the last cell off its chain, for up to three rounds. The tree stage
was run again on the same placed database (``place.odb`` of
``e818d4d``):

.. code-block:: text

   clock tree: top registers at 416.2 ps, partition registers 416.6 to 426.0 ps
   clock tree: trim round 0, registers at 420.0 ps, 8 cells taken from late gates
   clock tree: trim round 1, registers at 419.5 ps, 10 cells taken from late gates
   clock tree: trim round 2, registers at 419.2 ps, 3 cells taken from late gates

.. list-table:: Tree stage, same placement
   :header-rows: 1

   * - Figure
     - Before
     - With the trim
   * - top registers, min / median / max at SS (ps)
     - 395.2 / 415.0 / 518.6
     - 384.4 / 415.0 / 470.9
   * - registers later than 460 ps
     - 193
     - 5
   * - core_clk setup WNS / TNS at SS (ps)
     - -43.8 / -445.1
     - -43.8 / -477.3
   * - core_clk hold WNS at FF (ps)
     - -50.2
     - -49.8

The latest top register came 47.7 ps earlier, and the top's own spread fell
from 123 to 87 ps at the tree stage. The shift stage and global routing
followed with the committed scripts, and the arrivals were read again on
the global routes:

.. list-table:: Global route, same placement
   :header-rows: 1

   * - Figure
     - Before
     - With the trim
   * - top registers, min / median / max at SS (ps)
     - 401.7 / 428.0 / 542.0
     - 385.5 / 431.3 / 480.7
   * - registers later than 480 ps
     - 188
     - 2
   * - partitions' core_clk pins at SS (ps)
     - 177.2 to 182.5
     - 175.6 to 197.1
   * - core_clk setup WNS / TNS at SS (ps)
     - -59.1 / -4,229.5 (276)
     - -55.8 / -3,846.4 (256)
   * - core_clk hold WNS at FF (ps)
     - -34.1 (146)
     - -44.4 (105)
   * - global-route overflow
     - 0
     - 0

Hold is 10 ps worse at its worst endpoint, with fewer endpoints failing,
and the partitions' pins spread 15 ps wider. No top has yet been routed
with the change, so the skew across the levels after routing is not known.
