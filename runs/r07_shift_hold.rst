r07: function checks and the layout after the shift-mode repair
================================================================

Function checks
---------------

``signoff run --only lock,design,bench,coverage,mutants`` on commit de5b5f6's
RTL and bench (STATUS.busy fixed, ten bench runs)::

   PASS  bench        14 of 14 items passed, 200 s
   PASS  coverage     3 of 3 items passed, 205 s
   PASS  mutants      2 of 2 items passed, 488 s
   figures: bench_bilinear_cycles_per_quad=2 bench_trilinear_cycles_per_quad=4
            bench_hit_latency_cycles=18 bench_hit_rate_pct=98.7

Before the bench was sharpened, 21 of 30 general mutants were caught (26
needed). The new checks hold the workload to its goals, stream two-, three-
and four-window quads, reset the core in test mode, reset the core in the
first cycles after an APB reset, and sweep STATUS reads across a quad; the
last one found STATUS.busy low while a quad was in the lanes, fixed in the
RTL. Survivors left in the draw, each with its reason:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test catches it
   * - ``stored_needed[4]`` of entry 0 stuck at 1
     - the needed mask is 16'h1111 or 16'hFFFF, so that bit is always 1
   * - ``tg_macro_quad[15]`` stuck at 0
     - a three-row window reaches rows 0 and 1 of the tile below, so that bit
       is always 0
   * - round-robin group pointer bit stuck
     - changes only the victim order, which the specification leaves open
   * - ``served_replay[5]`` stuck at 0
     - a replay then looks up one more texel; the interface page does not fix
       how many look-ups a replay makes, so exact counts are not checked
   * - ``xbar_wait[5]`` inverted (control draw)
     - no run fails and the figures are unchanged; whether it can ever
       corrupt an entry was not worked out
   * - ``!bubble`` stuck at 1 in the flush condition (control draw)
     - a flush may come one cycle earlier, during a fill bubble; flush timing
       is not specified and results are unchanged

Layout
------

The shift-mode hold repair first kept a 15 ps margin and padded 5,366 paths,
taking hold buffers to 8.83% of cell area. With only true misses padded it
inserted 679. Run on commit c78ab54 (the trunk buffers renamed):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - router violations
     - 0
   * - setup WNS / TNS at SS, extracted, after the ECO
     - +38.1 / 0 ps
   * - hold at FF, extracted, after the ECO
     - +7.1 ps
   * - clock insertion and skew at SS, extracted
     - 275.1 ps and 35.6 ps
   * - TRF write and read slack at SS, extracted
     - +145.9 ps and +524.5 ps
   * - hold buffers, SLVT share
     - 6.14% of cell area (7,564 buffers), 6.6% of cells
   * - scan shift
     - pass, eight chains of 1,687 flops
