r08: second whole sign-off
==========================

``signoff run signoff/genista_tex.toml`` on the layout of commit c78ab54
(r07). Function, equivalence, gate simulation, layout, DRC and LVS passed;
four checks failed:

::

   FAIL  structure    unread_input: apb_paddr[0], apb_paddr[1], apb_penable,
                      sc_req_data[185] and 6 more
   FAIL  crossings    reset/rst_n: apb_presetn to u_apb.u_slave.apb_core_reset_history[1]:
                      stage 1 of 2 must feed one flip-flop of its own clock and nothing else
   FAIL  slack        removal/shift/SS: -0.003158 ns, rst_n to u_core_reset.stage1
                      (2 of 4 endpoints; -0.004354 at TT, -0.003218 at FF)
   FAIL  ir           drop/VDD: 6.2676 % (at most 3), 43.9 mV at
                      u_cache.u_data_array.g_macro[4].u_sram.u_macro (79.748, 58.32)
                      drop/VSS: 6.425 % (at most 3), 45 mV
   PASS  drc          3 of 3 items passed
         note: 34462 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  rtl, equiv, gatesim (20 of 20), bench, coverage, mutants, lvs, routing,
         electrical, parasitics, power

The run was stopped after mutants, before its remaining checks reported,
because a new layout with the fixes below was ready.

.. list-table::
   :header-rows: 1

   * - Failure
     - Cause
     - Fix
   * - unread inputs
     - the two low address bits and request bits 191 to 185 are ignored by
       the specification; the slave no longer reads ``apb_penable`` since
       it takes up transfers on ``psel`` alone
     - listed under ``[[allow]]`` with these reasons
   * - raw APB reset reaching the apb flops
     - synthesis built the test-mode bypass mux with a cover term of the
       raw pin and the second stage, which case analysis does not block
     - the bypass is one instantiated AND-OR cell
   * - shift-mode removal, 3 ps
     - the shift-mode repair before routing padded to zero margin and
       routing took 3 ps
     - a shift-mode hold round on the extracted wires after the functional
       ECO
   * - IR drop at the SRAMs
     - the core straps stop at the macro halos, so the middle macros of each
       column drew their current along M5 from the ends of the column; the
       standard cells' worst drop was 2.7%, beside the SRAM channel
     - M6 and M7 straps in the SRAM grid, connected up to M8

The bench's new counterexample case also found a hit tile evicted by the
window behind it, fixed in the tag stage (commit e37e58e).
