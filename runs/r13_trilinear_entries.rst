r13: each trilinear pass takes its own register-file entry
==========================================================

Reason
------

The capacity run (``test=capacity``) failed on commit fd5863c. Beside two
quads that wait for fills, a stream of trilinear hits came back every 5.975
cycles instead of 4, and beside three it came back every 12. A trilinear quad
took both its entries when pass one was admitted, and the second entry stayed
held until pass one's results had been written back into it, so each
trilinear quad held an entry for about ten cycles. The plan promised that
``TRF_DEPTH`` - 2 entries can hold waiting quads without slowing hits.

The capacity run was extended to the full target before the RTL changed:
three streams of 96 hits (all trilinear, alternating, two bilinear per
trilinear), each beside every placement of the waiting quads among four, with
a limit of 2b + 4t cycles over the window. On fd5863c it measured:

.. list-table::
   :header-rows: 1

   * - Stream
     - Waiting quads (entries held)
     - fd5863c, cycles a quad
     - Limit
   * - trilinear
     - two bilinear (2)
     - 5.975
     - 4.000
   * - trilinear
     - three bilinear (3)
     - 12.000
     - 4.000
   * - alternating
     - three entries held
     - 6.051
     - 3.013
   * - two bilinear per trilinear
     - three entries held
     - 4.025
     - 2.684

Fix
---

The entry rules were written into the plan first, checked in the pipeline
model, and read against the requirements by a reviewer who had only those two
documents. Each pass of a trilinear quad now takes one entry when it is
admitted. When pass one's job starts on the lanes, its results go to pass
two's entry if pass two was admitted in an earlier cycle, and otherwise stay
in pass one's own entry, which is kept until pass two loads them. A pass two
right behind its own pass one takes pass one from the lane register, so its
entry is given away as early as a bilinear one, at the head of the lane queue
too. Write-backs carry the generation of their target and count only for an
occupant whose own pass one started with that target.

Three faults were found on the way and fixed before the commit:

* The pipeline model stopped after 1,129,126 states with "pass-one results
  dropped while pass two still needs them" when pass two was admitted into its
  own pass one's entry in the cycle in which pass one started. Pass two now
  never takes that entry, and the model passes at 13,803,252 states.
* The first RTL returned wrong trilinear colours in ``test=random`` (seeds 1
  and 3) and ``test=review``: a one-bit generation wrapped when an entry
  changed hands twice within a write-back's flight. The write-back now also
  needs the target to expect it.
* A first version freed a pass-two entry only once its job was staged, which
  left trilinear hits at 4.506 cycles beside three waiting quads. The queue
  head may now free a pass two that will follow its own pass one.

The six review findings are R21 to R26 of the design review.

Result
------

``test=capacity`` on commit 8c9b4d8, with the simulator:

::

   capacity: stream T beside 2 bilinear waiting (2 entries), 6 placements, 4.000 to 4.000 cycles a quad against 4.000, 0 over
   capacity: stream T beside 3 bilinear waiting (3 entries), 4 placements, 4.000 to 4.000 cycles a quad against 4.000, 0 over
   capacity: stream T beside 1 bilinear, 1 trilinear pass one waiting (3 entries), 12 placements, 4.000 to 4.000 cycles a quad against 4.000, 0 over
   capacity: stream T beside 3 trilinear pass two waiting (3 entries), 4 placements, 4.000 to 4.000 cycles a quad against 4.000, 0 over
   capacity: stream BT beside 3 bilinear waiting (3 entries), 4 placements, 3.013 to 3.013 cycles a quad against 3.013, 0 over
   capacity: stream BBT beside 3 bilinear waiting (3 entries), 4 placements, 2.684 to 2.684 cycles a quad against 2.684, 0 over

Every bench run of the sign-off's list passes at depth 5. The workload still
returns a bilinear quad every 2.000 cycles and a trilinear one every 4.000,
with an 18-cycle hitting latency, and its hit rate moved from 98.61% to
98.59%. The hazards run is unchanged and still reaches the order of its case
1 in 5 of 150 trials. At depths 3, 4 and 6, ``test=random`` (seeds 1 and 2),
``test=review`` and ``test=hazards`` pass. Synthesis gives 52,802 standard
cells (52,774 before), and placed setup slack at SS is +31.4 ps, on the lanes'
paths into the result port, which did not change.

Limits
------

* A trilinear quad whose pass one waits for a fill holds two entries once its
  pass two is admitted, so three such quads leave no entry for hits. The
  capacity run counts waiting quads by the entries they hold (R25).
* The capacity run covers no point-filter hits, no multi-window quads, no
  result-port stall during the stream and no trilinear quad that misses in
  both passes. Which entries the waiting quads hold is not visible at the
  ports.
* The pipeline model has one lane stage, so the late write-back that the
  generation guards against is not reached in it.
