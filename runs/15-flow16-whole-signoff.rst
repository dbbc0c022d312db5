Whole sign-off of flow16 without the stale rows
===============================================

This record covers the whole sign-off runs of both levels on ``flow16`` once the pending
rows of the old outline were gone (``signoff21``, ``signoff22``), the summed IR drop on
them (``targets8``), the own check that stands in for the top's M4.W.3 markers
(``pads3``), the hand-off views of the repaired design (``handoff3``) and CI on a clean
clone (``ci1``). The layout is ``flow16`` as built from an empty build folder at commit
df11769; nothing in the RTL, the constraints or the flow changed after it.

The partition
-------------

``signoff21`` is the partition's whole run with ``--record``, at ``-j 8``, with nothing
else running on the machine (2 h 20 min; memory in use peaked at 44 GB of 47). It ends
**SIGNOFF PASS**: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and
record had nothing to judge. Its figures equal ``signoff18``'s, which read the same
files:

===========  =================================================================
check        result
===========  =================================================================
slack        setup +22.3 ps at SS, hold +10.9 ps at FF
ir           0.72% on VDD, 0.70% on VSS, against 1%
power        140.8 mW on the workload at TT
coverage     99.6% of lines (1,068 of 1,072), 99.1% of branches (343 of 346)
mutants      28 of 30 (93%), one proved equivalent; control 19 of 20 (95%);
             survivors 11, 18 and 104, as in ``signoff18``
drc, lvs     pass (drc on 73 of 361 windows)
goals        die area 34,264 um2 against at most 34,300: pass
===========  =================================================================

The bench's ten runs took 110 s, over the 40 s past which sign-off's gate-level
simulation and mutants slow down (noted by the run, as before). Excerpt:
runs/excerpts/signoff21-fxs_group.txt.

The top
-------

``signoff22`` is the top's whole run with ``--record``, at ``-j 8``, made after
``signoff21`` with the top's levels row taken out of signoff/pending (commit 2503c9b),
again with nothing else running (1 h 41 min; memory in use peaked at 37 GB). It ends
SIGNOFF OPEN: 28 checks passed, and drc is open under its 'tool:' row.

===========  =================================================================
check        result
===========  =================================================================
slack        setup +0.5 ps at SS (``rx_ca[0]`` to its port register), hold
             +4.3 ps at FF (``rx_lock[3]`` to its port register); shift mode
             the same at hold
ir           1.70% on VDD, 1.43% on VSS, against 2%
power        598.5 mW on the workload at ``pclk`` 10 ns, TT, each partition
             with ``signoff21``'s 140.8 mW
coverage     98.7% of lines (1,785 of 1,808), 97.8% of branches (619 of 633)
mutants      27 of 30 (90%), control 19 of 20 (95%); survivors 6, 21, 24 and
             101, as in ``signoff19``
levels       pass: it takes ``signoff21``'s PASS
goals        die area 170,304 um2 against at most 170,400: pass
drc          open: the 60 M4.W.3 markers of the partition's supply via pads
             (the 'tool:' row); 351 of 1,755 windows
===========  =================================================================

The 'tool:' row of M4.W.3 was tried again in this run, on sign-off 1.6d, and still holds.
``make macro-pads`` on this run's markers (``pads3``) found all 74 supply via pads of the
partition inside an M4 supply pin of their own net and all 60 markers on them, and its
fault check failed the moved pad and the stray marker, as it must. The bench's runs took
111 s. Excerpt: runs/excerpts/signoff22-fxs_top.txt.

Both runs wrote their figures with ``--record``. They equal those of ``signoff18`` and
``signoff19`` in every digit, so runs/signoff.csv did not change.

Summed IR drop and hand-off views
---------------------------------

``targets8`` is ``make ir-targets`` on the two runs' reports: 2.42% on VDD and 2.13% on
VSS, summed over both levels, against 3%; it passed, and ``ir-targets-fault`` failed its
raised drop (5.20% and 4.93%), as it must. Excerpt: runs/excerpts/targets8-ir.txt.

``handoff3`` is ``make handoff`` on ``flow16``: 17 views of both levels, ten copied from
the flow and seven written from the routed levels (the supply netlists, the top's
abstract and each mode's constraints), with no constraint that matched nothing. Excerpt
(the list with sizes and digests): runs/excerpts/handoff3-views.txt.

The partition's timing views
----------------------------

Each corner's view of the partition is written in a session of its own, with only that
corner loaded, from constraints without ``set_driving_cell`` (flow/fxs_group/abstract.tcl).
The views that ``signoff22`` and the hand-off read keep their corners apart: the first
table value of the clock-to-output arc of ``cal_in_use`` is 457.8 ps in the slow view,
324.8 ps in the typical and 250.2 ps in the fast one, read from build/fxs_group/views/ of
this build.

What was not run
----------------

Flat timing, the clock and cell targets and CI's layout parts were not run again: the
layout is the one that ``flat9``, ``targets7`` and ``checks9`` read. No run was made with
``--release``: the top's open drc row would fail it.

CI on a clean clone
-------------------

``ci1`` is ``.ci/run`` on a clean clone of commit b7cfc9b, with HOME pointing to a
missing folder (.ci/run sets an empty one) and nothing else running: all 16 parts passed
in 67 min 37 s. The longest parts were the top's lock, design, bench and coverage
(67:36), the partition's (34:39), the top's mutants (29:53), the early checks (17:41) and
the flow of both levels (7:57); each fault check passed by failing its broken copy.
