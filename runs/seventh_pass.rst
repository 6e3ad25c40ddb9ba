Seventh pass (branch ``pass7``, started)
========================================

The seventh pass takes clock trial B (runs/sixth_pass.rst, Clock stage trials)
through routing. It lives on branch ``pass7`` until it is judged, since its
clock and global route stages rerun every stage after them. This record is
written on the main line so that the run's state is seen where the results
are; the commits named are on that branch.

What the branch holds
---------------------

* Clock trial B (commit 636285f): clock-gate groups also halved where their
  box crosses a macro, tree buffers every 400 um.
* The global route stage takes its figures on the routed wires before the
  antenna repair (EST-0005 on trial B) and counts the congestion of its
  incremental reroute from the router's warning as well as its report
  (pending global-route-count), commit 636285f.
* The main line's closure round and sizing round (merged, 13c0fc2). The route
  repair, the closure round, the sizing round and the ECO share one file for
  opening a routed database and for a repair round's legalisation and routing
  (``flow/route_round.tcl``; commits cd77b65 and 014e14b), in place of the
  copies that ``duplicates`` found on the main line; tested by opening the
  sixth pass's route repair database (-2.28 / -17.88 ns, as the closure
  round's log reads at that point).
* When the incremental route after the global route stage's repair leaves
  congestion, every net is routed globally again (commit b7e145b), below.

Detailed route refused trial B's guides
---------------------------------------

The first detailed route of trial B (``make detail_route THREADS=8``, from the
global route stage of 636285f) stopped before its first iteration::

    [ERROR DRT-0352] Input route guides are congested.

That stage's incremental reroute after its repair had ended with the router's
congestion warning (GRT-0115, one congested cell counted, no report written),
and the guides through such a cell are marked congested, which the detailed
router refuses. The sixth pass's stage had ended its incremental reroute with
0 congested cells, so the fault did not show there. Fix (b7e145b): when the
incremental reroute leaves congestion, every net is routed globally again with
30 congestion iterations, as the route repair does after its repair, and any
overflow left stops the stage. The stage then read, at 8 threads::

    incremental global route after the repair: 1 congested cells
    full global route after the repair: 0 congested cells
    functional timing, scan_en and scan_mode held at 0
    worst slack max -0.59
    tns max -25.26
    worst slack min -0.45
    tns min -35.59

The worst slack is as after the incremental reroute (-0.59 ns), the total is
worse (-25.26 against -14.77 ns), and the full route's detours left 2 pins
over the slew limit (3.11 ns at ``_60019_/D``) and 3 over 300 fF (up to 320
fF), all for the route repair to mend. The detailed route of this global
route was started at 8 threads; it takes about 3 hours 10 minutes in the
sixth pass's timing, and the route repair after it about 5 hours 30 minutes.
