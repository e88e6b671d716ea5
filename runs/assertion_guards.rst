Assertions after a random start
===============================

The top's gate-level simulation in ``signoff run signoff/permuter.toml``
simulates the partition from its RTL. Every run from a random start failed
at 0 ns on the immediate assertion in ``recv_fifo`` (no write into a full
FIFO), while the runs from all ones passed. A random start leaves the reset
synchronizer's output and ``wr_valid`` random until the reset has reached
the write domain, so the assertion judged state that no reset had set. The
same hazard stood in ``async_fifo``, ``rx_deframer`` and ``send_buffer``.

Change
------

This is the one RTL change since the freeze at ``85f50d0``, made for a
failing sign-off check. Each of the four assertions now waits until its
clock domain has seen its reset asserted. A variable declared with an
initial value of 0 is set on a clock edge with the domain's reset low, and
the assertion reads it. The sign-off's random start fills registers,
memories and uninitialised variables only, so the variable starts at 0 in
every run. Synthesis reads the RTL with ``-D SYNTHESIS --ignore-assertions``,
and a variable that only an assertion reads is removed.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - both levels elaborated as synthesis reads them (``read_slang -D
       SYNTHESIS --ignore-assertions``, ``proc``, ``opt_clean``) before and
       after, each netlist rewritten with internal nets named after their
       drivers and sorted
     - identical: link_port 1,084 cells, permuter 18,623 cells; a copy in
       which the guard also gated the write pointer differed by 37 lines
   * - ``recv_fifo`` alone in Verilator (``--x-initial unique``), reset
       released before a real reset, then nine writes with the read clock
       stopped
     - the new RTL passes 8 random starts and all ones, and its assertion
       fires on the ninth write after reset; the old RTL fails at 1 to 9 ns
       before any reset
   * - ``signoff run signoff/permuter.toml --only design,bench`` and the
       same for ``link_port``
     - design 14 of 14 and bench 31 of 31 (top), 14 and 15 of 15
       (partition)
   * - ``signoff run signoff/permuter.toml --only gatesim`` on the routed
       top of ``runs/top_strip.rst``
     - every synthesised and final netlist item passes from three random
       starts and from all ones (20 items, 80 runs, 2,280 s at 3 threads)
   * - coverage (``--only coverage``)
     - lines 99.5%, branches 99.4%

The netlist comparison was run by hand with yosys and a short script that
was not committed. ``make bench`` on the changed RTL (lock, design, bench,
coverage and mutants) passed, with 86.7% of all mutants and 85% of the
control mutants caught at the top, as before the change.
