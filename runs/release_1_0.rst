.. ============================================================================
.. release_1_0.rst
.. Release 1.0: the three configurations run with the release bars
.. ============================================================================

==============================================
Release 1.0: Sign-off with the Release Bars
==============================================

1 Runs
======

After run route_07 (runs/route_07.rst) had written runs/signoff.csv, each
configuration was run once more with the release bars, in the same clone
of commit a570b94 and on the same build folder, with a folder of its own
for its reports so that route_07's reports stayed as they were:

::

    signoff run signoff/odec.toml      --release -j 5 --out build/release/odec
    signoff run signoff/odec_eco1.toml --release -j 5 --out build/release/odec_eco1
    signoff run signoff/odec_eco2.toml --release -j 5 --out build/release/odec_eco2

The base's run started at 19:04 UTC, while route_07's two ECO sign-offs
were still running, and the ECO runs at 19:16 UTC, once those had ended.
The three ran side by side on 15 cores. A release run compares the
figures with the record and allows no open item; signoff/pending lists
nothing. Above 10,000 cells a release leaves out the kit's extra DRC
rules, which route_07's sign-off runs had included and passed.

2 Verdicts
==========

The three runs ended at 19:53, 20:01 and 20:06 UTC:

::

    SIGNOFF PASS odec: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS odec_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS odec_eco2: 31 passed; not applicable: rebuilt, levels, faults

==========================  ==================  ==================  ==================
Check                       odec                odec_eco1           odec_eco2
==========================  ==================  ==================  ==================
record                      21 of 21 items,     21 of 21            21 of 21
                            within the bars
setup / hold, worst         0.363 / 0.033 ns    0.151 / 0.033 ns    0.350 / 0.033 ns
mutants, all / control      27 of 30 / 19 of    26 of 30 / 19 of    27 of 30 / 19 of
                            20                  20                  20
drc (main rules)            pass, 1,794 s       pass, 1,445 s       pass, 1,687 s
faults                      pass (4 faults)     not applicable      not applicable
goals                       pass                pass, 84 added, 1   pass, 32 added, 0
                                                moved               moved
==========================  ==================  ==================  ==================

Every figure equals route_07's. The record check, which a run with
``--record`` leaves not applicable, passed here: every recorded figure was
measured again and lies within its bar of runs/signoff.csv. The release
left out the kit's extra DRC rules (``the kit's extra rules were not run:
this is a release of over 10,000 cells``); route_07's sign-off ran them and
they passed. No configuration has an [[extra_bench]], so the bench,
coverage and mutants checks judged the same runs as in route_07.

3 Release commit
================

Release 1.0 is commit 756c638, the commit that adds this record. A tag
v1.0 was set on it but is not in the repository, so the release is named
by its commit. That commit and a570b94 differ only in records and
documents (README, doc/integration.rst, runs/), so its tree rebuilds what
route_07 built and these runs judged. To rebuild release 1.0, check out
756c638 in a fresh clone with an empty build folder and run ``make signoff
SIGNOFF_ARGS=--record NUM_CORES=8 OPENROAD_THREADS=8``, then ``signoff run
signoff/NAME.toml --release`` on each configuration.
