r18: the scan ports' functional delays, and the credit of the staged lane job
=============================================================================

Scan port delays
----------------

The two sdc items left open in r17 were tried on copies of the project against
the r17 layout, each with ``signoff run --only sdc`` and its own output
folder. Only ``constraints/func.sdc`` differed from commit 199c6d8.

.. list-table::
   :header-rows: 1

   * - Copy
     - Scan port delays
     - input_delay/func, output_delay/func
   * - r17
     - -max 0, -min 0
     - fail, "[0, 0] ns ... (max above 0)"
   * - B
     - -max 1 ps, -min 0
     - pass at 3 corners
   * - C
     - as r17, with the ``sc_*`` maximum lowered to 370 ps and the input
       minimum raised to 5 ps
     - fail, as a bad input
   * - A
     - -max 1 ps, -min -1 ps
     - not judged: its timing session was stopped by the kernel's
       out-of-memory killer with three copies running, and the copy was
       dropped once B passed

Copy B ended with the two pending rows as the only failures:

::

   FAIL  sdc          23 of 25 items passed, 3283 s
           fail pending/input_delay/func: nothing fails under the pending row genista_tex:sdc:input_delay/func: remove the row
           fail pending/output_delay/func: nothing fails under the pending row genista_tex:sdc:output_delay/func: remove the row

Copy C shows how the check words a window that is missed from inside, against
the scan ports' wording:

::

   fail input_delay/func: sc_req_data[0], sc_req_data[100], sc_req_data[101] and 184 more: [0.005, 0.37] ns against the mean clock arrival at SS (min at most 0, max at least 0.375); scan_in[0], ... [0, 0] ns against the mean clock arrival at SS (max above 0)

The check wants a maximum above 0 for a window of [0, 0] ns, so the scan ports
now have ``-max 1`` ps and ``-min 0`` (commit e40fdc6). A larger maximum
times them tighter than the window, and the minimum is unchanged. The limit
itself was not shown to be at fault, and signoff/pending is empty.

Result-port credit of the staged lane job
-----------------------------------------

The listed miss of r15, hits under result-port stalls, was traced cycle by
cycle in the bench for stalls of 12 in 36 cycles (phase 0) and 2 in 24
(phase 1), beside none and beside three waiting quads. The first 11 results
matched cycle for cycle, so the stall pattern meets both streams alike.

Beside three waiting quads only two entries carry hits, and a new pass is
admitted exactly when the job in its entry takes a grant. A grant needed room
for two quads at the result port, kept for the queue head's grant, even when
the queue behind the staged job was empty. Every cycle without a grant
delayed an admission, and about six cycles later the lanes stood idle.
Beside no waiting quads, three more finished entries sit in the lane queue
and hide the delay.

The staged job now takes its grant with room for one quad
(``lane_ready_one``), and the queue head still needs room for two, because it
is granted only beside the staged job (commit ff7c95f). An RTL assertion holds
the port's pending count at its depth. It was seen to fail on two bad copies:
a grant that ignores the credit, and a head grant with room for one.

``make stall_capacity``, cycles a quad beside none and beside three waiting
quads (all four placements of three gave the same figure):

.. list-table::
   :header-rows: 1

   * - Stalls, phase
     - Before (commit 199c6d8)
     - After (commit ff7c95f)
   * - 2 of 4 cycles, 0
     - 2.013, 2.013
     - 2.013, 2.013
   * - 2 of 24, 0
     - 2.000, 2.000
     - 2.000, 2.000
   * - 6 of 28, 0
     - 2.329, 2.608
     - 2.152, 2.316
   * - 12 of 36, 0
     - 2.759, 3.089
     - 2.646, 2.759
   * - 2 of 4, 1
     - 1.987, 2.278
     - 1.987, 1.987
   * - 2 of 24, 1
     - 1.975, 2.165
     - 1.975, 1.987
   * - 6 of 28, 1
     - 2.354, 2.595
     - 2.152, 2.329
   * - 12 of 36, 1
     - 2.759, 3.076
     - 2.633, 2.785

The run still fails, with 20 errors against 24, and stays a listed miss. Two
causes remain:

* After a stall of six cycles or more the port is full and both hit entries
  hold finished passes without a grant. Both streams get their credit in the
  same cycle after the stall, but beside three waiting quads nothing is left
  to stage, and the lanes idle two cycles more in each stall window (12
  against 10) until the new pass reaches the crossbar. Closing that gap needs
  an admission before the port's ready returns, more entries that carry hits,
  or lanes that stall instead of taking credits, which is an architectural
  change.
* Stalls of 2 in 24 from phase 1 miss by 0.002 cycles over the 0.01 margin,
  one idle lane cycle in the first stall window. The head's grant does not see
  a quad leave the port in the same cycle, and taking the port's ready into
  the grant directly would lengthen the path.

On the new RTL the function checks (``signoff run --only
lock,design,bench,coverage,mutants``, on a copy with the same RTL) passed with
the survivors of r15 and no new one:

::

   PASS  bench        16 of 16 items passed, 218 s
   PASS  coverage     3 of 3 items passed, 242 s
   PASS  mutants      2 of 2 items passed, 438 s

The bench's workload run on the copy still gave 2.000 and 4.000 cycles a quad
and a latency of 18 cycles. The pipeline model was not run again, because it
lets a job start on the lanes whenever fewer quads than the port's depth are
pending, which the new rule of the staged job does not go beyond.
