Reset crossings: synchronizer outputs outside their domains
===========================================================

The top has ten reset synchronizers of its own: ``u_core_reset`` for the
core reset in core_clk, ``u_core_up`` for the core reset in hclk, and
``g_port_reset[p].u_reset`` for each port's link reset in core_clk. Each
partition has its own as well, and the top sees the core-side one as the
partition's ``stat_link_up``. A synchronizer output falls together with its
asynchronous input, at any time against its clock. A register that the output
clears is safe whichever edge it first sees it at. A register that takes the
output into its data or clock-gate enable logic and is not cleared by it can
end up with bits of its old and new values, or with a clock pulse cut short.

Cause
-----

On ``6d7374d`` three places took a synchronizer output that way:

* The landing buffer's ``load`` contained ``port_rst_n``, the port's
  synchronizer output. ``load`` drives the data logic of ``wr_valid`` and of
  the 29 ``wr_addr`` flops, the enable of the clock gate of the 128
  ``wr_data`` flops and the read address of both landing macros. The link
  reset clears none of these, so a reset that falls within the spread of
  those paths could leave ``wr_valid`` set with an address built from two
  frames.
* The control stage's ``frame_served`` loads ``request_seen`` while
  ``port_rst_n`` is low, so the same output reached its data logic.
* ``ahb_regs`` took ``core_up`` into the read state machine and the access
  decode, and it cleared every crossing flop and ``event_seen`` directly.
  Registers that see the core reset at different hclk edges could then set an
  IRQ_STATUS bit for an event that never happened, or leave the state
  register between two next states.

Fix
---

``ahb_regs`` registers ``core_up`` once, in ``core_running`` (no reset), and
uses that copy everywhere in the slave. Every hclk register now sees a core
reset at the same edge, one edge after the synchronizer. A CTRL write or a
core register read whose address phase is sampled at or before the third hclk
edge after ``core_rst_n`` rises gets the ERROR response.

The landing buffers and the control stages take the link reset from their
port's ``link_up``, the AND of the port monitor's ``port_up`` (the
synchronizer output registered once) and ``partition_up`` (``stat_link_up``
registered once). Their registers see a link reset at one core_clk edge, one
edge later than before. ``load`` keeps its reset term, which now comes from
flops, so the load stops at the edge that clears ``held``. A flit can still be
loaded at the first edge after the link reset is asserted, and it then stays
on offer whole. The other users of the port synchronizers (port monitor,
packer, send stages) are all cleared by them and are unchanged.

Netlist check
-------------

``scripts/reset_fanout.py`` (``make reset-fanout``) reads the synthesized top
and the cell functions from the ASAP7 Liberty files of ``$FLOW_HOME`` and
evaluates the netlist in three values, with ``test_mode`` and ``scan_en`` at
0. A synchronizer is a register with an asynchronous clear or preset whose
input functional mode does not fix, and its output is the last stage of each
such chain. For each output it follows the combinational fanout to register
data pins, clock-gate enable pins, macro pins and output ports, and it sorts
each register that it reaches as follows:

* reset by it, where the register is clocked from the synchronizer's clock
  root and its next state is a constant with the output asserted and every
  other input unknown (the synchronizers that the same input asserts, such
  as the port synchronizers under ``core_rst_n``, are asserted with it). A
  clock gate on the register's clock must then be forced open.
* re-timed, where the next state follows the output alone for both of its
  values and no gate on the register's clock takes it. One such flop in the
  synchronizer's own clock is the crossing's single copy. A second one there
  fails, since the two copies could differ for a cycle. A copy in another
  clock is the first stage of a crossing and passes.
* taking it otherwise, which fails the check. A macro pin or an output port
  that the output reaches fails the same way.

The partitions' ``stat_link_up`` pins are checked as synchronizer outputs of
their own, asserted low in core_clk. Both netlists were made with
``make build/flow/permuter/synth.v FLOW_THREADS=3``.

.. list-table:: Registers reached by each synchronizer output
   :header-rows: 1

   * - Synchronizer
     - ``6d7374d``: reset, re-timed, otherwise
     - this change: reset, re-timed, otherwise
   * - ``g_port_reset[p].u_reset``, each of 8
     - 60, 1, 161
     - 26, 1, 0
   * - ``u_core_reset``
     - 3,421, 0, 0
     - 3,430, 0, 0
   * - ``u_core_up``
     - 91, 0, 5
     - 0, 1, 0
   * - ``u_port{p}/stat_link_up``, each of 8
     - 1, 0, 0
     - 1, 0, 0
   * - result
     - FAIL, exit status 1
     - PASS, exit status 0

On ``6d7374d`` the 161 of each port are 159 registers and the read address
of both landing macros:

.. code-block:: text

   g_port_reset[0].u_reset, asserted 1 on net _13963_
     re-timed: g_monitor[0].u_monitor.port_up
     taking it otherwise: u_landing0.u_data.q (128) [gate enable held shut], u_landing0.wr_addr (29)
     [data not forced], u_landing0.u_sram.u_high (fakeregfile_64x64) [pin raddr_in],
     u_landing0.u_sram.u_low (fakeregfile_64x64) [pin raddr_in], g_stage[0].u_control.frame_served
     [data not forced], u_landing0.wr_valid [data not forced]
   u_core_up, asserted 1 on net _14036_
     taking it otherwise: u_regs.state (3) [data not forced], u_regs.data_read [data not forced],
     u_regs.data_write [data not forced]
   reset fanout FAIL: 9 of 18 synchronizer outputs reach registers that they do not reset

With this change:

.. code-block:: text

   u_core_up, asserted 1 on net _14061_
     reset by it: none
     re-timed: u_regs.core_running
     taking it otherwise: none
   reset fanout PASS: 18 synchronizer outputs reach only registers that they reset, and re-timing flops

The after netlist has 26 more registers: ``core_running``, the offset
controller's ``link_up_before`` (8) and ``receiving``, and the 16
``send_row_tag`` flops that synthesis had merged with the control stages'
``ctrl_tx_tag`` while both were cleared by the same synchronizer.

Bench
-----

The bench was built with Verilator as ``make reset-sweep`` builds it, once
with the RTL of ``6d7374d`` and once with this change, each with the bench
of ``f8745e7``.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of ``6d7374d``
     - this change (``8225c52``)
   * - the ten earlier runs of ``design.json``
     - PASS
     - PASS
   * - ``+test=first_apply +seed=11``
     - FAIL, 264 errors
     - PASS
   * - ``+test=failed_batch_end +seed=13``
     - FAIL, 24 errors
     - PASS
   * - ``make reset-sweep`` (``+test=reset_sweep``, seeds 1 to 100)
     - 93 pass, 15, 16, 21, 35, 59, 70 and 96 fail
     - 100 pass

Against the bench of ``6d7374d`` this change failed every seed of the reset
sweep, on two checks of the bench. The first (726 errors) failed a flit that
is loaded at the first core_clk edge at which ``p{p}_link_rst_n`` is low:

.. code-block:: text

   ERROR 2159.596 ns: write port 7 offers a new flit at 0x00000bc7 while its link is in reset (fell at 2158.255 ns)

Stopping that load needs the synchronizer's asynchronous output in ``load``,
which is the fault mended here, so the plan (section "Resets") now allows
that one flit and the bench counts a link reset's edges from its second
one. The second check failed seeds 25 and 64 with ``a stream is ready while
the core is in reset``. There ``core_rst_n`` falls in the same time step as
a core_clk rising edge, which the bench counted as an edge in reset while
the flops took it as the last edge before. The one-cycle-later hclk view of
the core reset moves the sweep's accesses so that this tie occurs. The
bench no longer counts a core_clk edge in the time step of the
``core_rst_n`` fall.

Not checked
-----------

A zero-delay simulation cannot show a split, so the script stands in for a
failing test. It follows only combinational paths from a synchronizer
output. Registers that are all cleared by one synchronizer but see it at
different edges and then meet in a register outside its domain (the
``event_seen`` case above, or the landing buffer's ``held`` and ``head``
feeding ``wr_addr``) are not found by it. The single flop and ``link_up``
cover those known cases. The script ran on synthesized netlists only, not on a
placed or routed one. The partitions' own synchronizers are inside the
``link_port`` black box and are not checked here. The four-state reset
simulation and gate-level simulation of this change were not run, and it
has not been laid out past the top's global routing (run record "Top on the
mended RTL").
