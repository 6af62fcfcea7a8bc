===============================
spearmint-fpi integration notes
===============================

spearmint-fpi is delivered as one hard block, ``fpi_top``, with its eight
slices inside. It measures 307.314 x 370.710 um in ASAP7 (top placement 1,
which may still change), routes signals on M1
to M7 and carries its power grid on M8 and M9, fed at bumps 50 um apart for
each rail. Nothing of the chip may route over it below M8. The behaviour at
the ports is specified in the interface specification, and the design and
its budgets in the specification.

Ports and budgets
=================

The budgets below are the specification's port limits. Input and output
delays count from the mean arrival of clk at the block's registers, which is
about 550 ps after the clk pin at SS (planned), and the minimum delays are 0.
Every port is timed with a BUFx4_ASAP7_75t_L driver and a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 30 24 14 16 16

   * - Ports
     - Edge and layer
     - Clock
     - Input (ns)
     - Output (ns)
   * - ``req0_*``, ``req1_*``, ``rsp0_*``, ``rsp1_*``
     - north, on the spine, M5 and M7
     - clk
     - 0.450
     - 0.500
   * - ``tok_w_in``, ``tok_e_in``
     - north, above each column, M5
     - clk
     - 0.500
     -
   * - ``tok_w_out``, ``tok_e_out``
     - south, under each column, M5
     - clk
     -
     - 0.500
   * - ``mem_*``
     - south, on the spine, M5 and M7
     - clk
     - 0.555
     - 0.555
   * - ``apb_*``
     - south, on the spine, M5 and M7
     - apb_pclk
     - 4.0
     - 4.0
   * - ``scan_en``, ``scan_in[34:0]``, ``scan_out[34:0]``
     - south, on the spine, M5 and M7
     - clk
     - 0.5555 in func
     - 0.5555 in func
   * - ``scan_in[35]``, ``scan_out[35]``
     - south, on the spine, M5 and M7
     - apb_pclk
     - 5.0 in func
     - 5.0 in func
   * - ``clk``
     - south, on the spine's centre line, M7
     - clk
     -
     -
   * - every port
     -
     - clk, apb_pclk
     - 4.0 in shift
     - 4.0 in shift

Lane 0's request and response pins lie west of the spine's centre line and
lane 1's east of it. On both edges the pins alternate between M5 and M7
outwards from the centre line, four tracks apart on each layer. The token
pins lie at the x of the slices' token pins. The response ports,
``req0_ready``, ``req1_ready`` and the memory link outputs come straight from
registers, gated only by the reset, and the request and memory link inputs go
straight into registers.

Clocks and resets
=================

clk runs at 1.111 ns in func and 10 ns in shift. apb_pclk runs at 10 ns and
is asynchronous to clk. Both enter at the south end.

rst_n and apb_presetn are active low and are asserted asynchronously. The
block synchronizes their release itself. Their minimum lengths, in cycles of
both clocks, are given in the specification, section Resets. The path by
which rst_n closes the request, response and memory ports is bounded to one
clk period, output budget included (specification, section Timing budgets).

A reset of clk alone loses every cached bucket, dirty ones included. Before a
planned rst_n, software drains and flushes the block, and the engines expect
no response to a request that was in flight.

Memory link
===========

The fabric's end of the memory link must be reset by the same rst_n as the
block. When rst_n is asserted it drops every read that it has not answered,
because a fill carries no index and a stale fill would be installed as the
bucket of the next miss. It performs every write that it has accepted. It
performs requests in order and returns one fill per read, in the order of
the reads. ``mem_fill_ready`` is 0 during the reset and the tag clear that
follows it, and the block drops and counts a fill that arrives with no read
outstanding.

Engines
=======

The engines must take the responses of each lane whatever happens on the
other lane, and must not make accepting responses wait for their requests to
be accepted. Both lanes share the block's queues, so a response lane held at
ready 0 stops the other lane's requests too. Request tags are the engines'
own, and responses of a lane may return in any order.

The token buses take exactly four cycles from ``tok_w_in`` to ``tok_w_out``
and from ``tok_e_in`` to ``tok_e_out``. Their registers have no reset.

Software
========

The sequences after rst_n and for editing the DRAM table or moving the epoch
floor are given in the interface specification, section Software sequences.
Firmware must run the first after every rst_n, because the request ports stay
closed until it clears ``DRAIN``.

Test
====

Shift mode has scan_en and test_mode at 1 and both clocks at 100 MHz. The 36
chains are separate per clock domain: ``scan_in[4s+3:4s]`` and
``scan_out[4s+3:4s]`` belong to slice s, bits 32 to 34 to the spine's clk
chains and bit 35 to its apb_pclk chain. In test mode both reset
synchronizers pass their pins straight through.

The tester must change scan_en and test_mode only while clk is stopped, and
the next rising edge of clk must come at least 1.667 ns after the change. The
functional constraints give the paths from scan_en two cycles for setup on
that condition.

Hand-off views
==============

The Makefile builds these views from a clean checkout and the routed
databases. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - ``fpi_top`` with the eight slices, and ``fpi_slice`` alone
   * - LEF
     - abstracts of ``fpi_top`` and ``fpi_slice`` with pins, obstructions and
       supply pins
   * - Liberty
     - timing models of ``fpi_top`` and ``fpi_slice`` at SS, TT and FF, each
       written in a session with one corner, from an SDC without the clock
       port's driving cell
   * - netlist
     - Verilog of both levels after routing
   * - SPEF
     - parasitics of both levels at each corner
   * - SDC
     - constraints of both levels in func and shift, arranged by clock and
       interface
   * - H-tree script
     - the Tcl that builds the top's clock tree from the slices' clock pins
   * - port budgets
     - the slice port budgets of the specification, section Timing budgets,
       and the top budgets above

The macro views (``fakeram_256x64`` and ``fakeram7_256x32``) come from the
ASAP7 platform and have a typical timing view only, so every figure that
rests on them is an estimate.

Status
======

Sign-off has not been run at either level. The testbench runs pass, with
1.995 requests per cycle in the ``workload`` run and a hit latency of 9
cycles. The slice has been placed (slice placement run 3, +52.8 ps worst
setup slack on ideal clocks) but not clock-tree synthesized or routed. The
top has been placed once (top placement 1) with -127 ps of worst setup slack
on the lock table's grant check, which the RTL must still fix. The global
route of the top, the IR checks, hold repair and flat timing of the
assembled block have not been run, so the open points of the design review
(the busiest spine cut, the top's IR share, the hold-buffer area and the
reset assertion path) are still open. The clock tree and its insertion delay
are planned figures.
