Top-level size
==============

The first synthesis of the top gave 68,849 cells with ``EXPERTS`` at 8,
against the plan's estimate of 18,000 and the locked ceiling of 1.5 x 36,000
logic cells. The flat netlist held 12,056 flip-flops, most of them in
storage that the plan requires:

.. code-block:: text

   1152 u_route.counts
   1152 u_packer.slot
   1024 u_packer.send_data
   1024 u_offsets.store
    208 u_landing<p>.frame_addr (each of eight)

The RTL was then reworked unit by unit, keeping every function: its generic
Yosys count fell from 42,670 to 36,054 cells (12,022 flip-flops and 174
clock gates), and the flow's synthesis of the top now gives 44,231 cells
(10,114 um2 with its sixteen landing macros), under the ceiling. The wide
counters map to ripple chains with the platform's full-adder cells, so the
flow leaves the adder map empty.
With the partition at 20,394 synthesized cells the design is about 207,000
synthesized cells, and about 198,000 placed, so ``EXPERTS`` stays at 8.
The plan's 18,000-cell estimate for the top remains low: the route counts,
slot counters, write-port registers and landing frame tables alone hold
about 8,000 flip-flops.
