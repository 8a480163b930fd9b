r06: first whole sign-off
=========================

``signoff run signoff/genista_tex.toml`` on the r05 layout. The run was
stopped after its layout, timing and function checks had reported, because
their faults had already been found; drc, gatesim, power, faults and goals
did not report.

::

   PASS  lock, size, design, placement, grid, lvs, corners, macros, routing
   ERROR rtl, structure, crossings, equiv, power, ir
         yosys: final.v:71343: Cannot add cell `\clock_sram_0' because a signal
         with the same name was already created
   FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   FAIL  parasitics   10 of 67007 loaded nets have no or partial parasitics: clock_sram_0 ...
   FAIL  slack        removal/shift/SS: -0.058 ns, rst_n to u_core_reset.stage1 (4 endpoints)
                      hold/shift/SS: -0.121 ns, u_apb.u_slave.apb_request to
                      u_apb.u_registers.u_request_sync.stage1; 363 of 27663 endpoints
                      (381 at TT, 433 at FF)

Functional mode met setup and hold at every corner. The faults and their
fixes:

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Fix
   * - netlist not readable, SRAM clock nets without parasitics
     - each SRAM clock buffer had the name of the net it drives
     - buffers renamed ``clock_sram_buffer_N``
   * - ``rst_n`` without a port buffer
     - port buffering leaves out inputs that feed only clear pins
     - an explicit buffer in the placement stage
   * - shift-mode hold and removal misses
     - in shift mode both clocks pulse in phase, so the apb_pclk to clk
       paths (the crossing's data) and the raw reset meet checks that
       functional mode does not have; the flow repaired functional mode only
     - a hold repair stage with the shift constraints after the clock tree

The first repair in shift mode kept a 15 ps margin and inserted 5,366
buffers, which took hold buffers to 8.83% of cell area against the 8% limit;
it now pads only true misses (r07).
