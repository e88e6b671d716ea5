Top detailed routing past its first pass
========================================

The top's route stage had stopped after the router's first pass, which left
29,739 violations (``runs/top_grid.rst``). The route stage was run again on
the global routes of ``e818d4d`` (same grid, placement and reserve), with
the router allowed its usual 64 passes, ten threads, and a partition
sign-off run of four cores beside it for the first two hours:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Elapsed (min)
     - CPU (h:mm)
   * - 0
     - 29,739
     - 49
     - 6:13
   * - 1
     - 7,271
     - 68
     - 8:30
   * - 2
     - 5,575
     - 46
     - 5:15
   * - 3
     - 947
     - 48
     - 3:32
   * - 4
     - 456
     - 41
     - 1:43
   * - 5
     - 224
     - 31
     - 0:49

The first pass gives the same count as with six threads. The routing
converges, though slowly: each pass takes 30 to 70 minutes, and from the
fourth on the router keeps only one to three cores busy, since the few
windows that still hold violations set the pace. The run was in its
seventh pass (pass 6) when it had to be stopped, and the router writes
nothing until it ends, so no database of it was kept and none of its
figures reach the sign-off.

The route stage of the top now runs the router to its end, as the
partition's does. A full top route therefore takes more than five hours,
which a run must plan for from its start.
