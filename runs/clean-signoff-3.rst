==============================================================
clean-signoff-3: make signoff from a clean checkout of f8ed2c2
==============================================================

``make signoff`` (without ``--record``) on a fresh clone of commit f8ed2c2
with an empty ``build/`` (``FLOW_HOME=/opt/orfs/flow``,
``PDK_ROOT=/opt/pdk``), eight threads per stage and two make jobs, started
at 23:20:47 UTC on 2026-12-27 and ended at 03:45:15 UTC on 2026-12-28:
15,868 s (4 h 24 min), against the five-hour target (met). f8ed2c2 differs
from the release commit df368ae in records and documents only, so every
input of ``make signoff`` is the release's. The machine was a new one, whose
build folder had been lost, so this run rebuilt the sign-off runs that the
flat clock report by region (``flat-timing-10``) reads.

The run took 1 h 31 min longer than ``release-1``, mostly in the partition's
detailed route (8,173 s against 5,410 s) and the repair stages (1,597 s and
1,356 s against 982 s and 970 s). The router passed through the same
markers (44,621 after its first pass, zero at the end). For about 8 min
after the top's route, ``make flat-timing-fault`` ran beside the partition's
route with four threads, and for the last 11 min ``flat-timing-10`` ran
beside the own checks with four threads.

Verdicts and figures
====================

* ``clct_slice``: SIGNOFF OPEN, 26 checks pass; open: antenna,
  electrical; not applicable: lock, frozen, macros, rebuilt, levels, faults.
* ``lipari_clct``: SIGNOFF OPEN, 28 checks pass; open: electrical, levels;
  not applicable: lock, frozen, rebuilt, faults.

Each level passes one check more than in ``release-1``: without
``--record``, the ``record`` check compares the run's figures with the
committed ``runs/signoff.csv``, and they were equal at both levels.

The own checks gave the release's figures: targets (49.95% at the
floorplan, 39.56 um channels, hold buffers 1.01% and 1.67%, 547 of 547 south pins in
order), scan shift (2 and 12 chains, every start state), the four-state
reset simulation (``XCHECK PASS``) and flat timing, which fails on its clock
targets as in ``release-1``: its ``build/flat/clock_report.tsv`` equals
``runs/release-1.clock_report.tsv``, and the hand-off pin listing equals
``runs/release-1.pins.rst``. The target ended with an error, as it must.
