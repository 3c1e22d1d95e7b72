R21: closing run of the bench update
====================================

This run is a clean checkout of commit c26c817, which holds the fixed steer run (R20), the
frame check after each host win in release 1.1's bench, the seeded regression and the window
run. No RTL, constraint, flow or ECO script changed after R19's commit 10ff56e, so the run read
R19's build folder for its netlists and layouts, and release 1.0's and 1.1's GDS are R19's
(MD5 716ac1ce… and de178e09…). ``make eco-src`` applied the new ``eco/tb.patch`` to a fresh copy.
The sign-off command ran its function checks on each configuration with ``--only`` and its own
``--out``, one configuration at a time, on 8 threads. There was no ``../shared/lock`` beside the
checkout, so the lock check had nothing to compare and reported N/A.

Sign-off function checks
------------------------

::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 115 s
            note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 116 s
    PASS  gatesim      24 of 24 items passed, 1760 s
    PASS  mutants      2 of 2 items passed, 1980 s
    SIGNOFF PARTIAL helmsman (not signed off): 5 passed; not applicable: lock; not run: ...

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 100 s
            note: the runs took 59 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 115 s
    PASS  gatesim      24 of 24 items passed, 1781 s
    PASS  mutants      2 of 2 items passed, 1973 s
    SIGNOFF PARTIAL helmsman_eco1 (not signed off): 5 passed; not applicable: lock; not run: ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, R19
     - Release 1.0, R21
     - Release 1.1, R19
     - Release 1.1, R21
   * - Lines, branches
     - 98.4%, 96.1%
     - 98.4%, 96.1%
     - 98.4%, 96.1%
     - 98.4%, 96.2%
   * - Mutants caught, all modules and control logic
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - Gate-level runs
     - 24 of 24
     - 24 of 24
     - 24 of 24
     - 24 of 24
   * - Bench runs' time in all
     - 41 s
     - 53 s
     - 42 s
     - 59 s

The survivors are the six of R11 in both configurations (numbers 12, 22, 91, 94, 106 and 109 in
release 1.0's draw, 12, 22, 91, 94, 107 and 110 in release 1.1's). In release 1.1's steer run the
carrier showed the step from sample 86 over three samples, and the filter's step after the host
wins of frames 2, 6 and 10 of the tie sequence landed in frames 5, 9 and 13.

Seeded regression
-----------------

``make regression`` on the same checkout, 8 jobs, 190 s for each release::

    regression: release 1.0, '.' passed, 'L' failed as listed, 'F' failed, 'P' listed but passed
             |  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18 19 20 | passed failed
    smoke    |  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  . |     20      0
    resets   |  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  . |     20      0
    bist     |  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  . |     20      0
    ring     |  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  . |     20      0
    workload |  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  . |     20      0
    track    |  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  . |     20      0
    twoway   |  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  . |     20      0
    steer    |  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  . |     20      0
    frame    |  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  . |     20      0
    lags     |  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  . |     20      0
    search   |  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  . |     20      0
    unheld   |  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  . |     20      0
    regression: 240 of 240 runs passed

Release 1.1 gave the same table, 240 of 240. ``tb/failing_runs`` lists no run, so no failure has
a cause to give. ``make test-regression`` then failed the table on an unlisted failure, a listed
run that passed and a line that does not parse, as it should.

.. list-table::
   :header-rows: 1

   * - Release
     - Tests
     - Seeds
     - Passed
     - Failed
   * - 1.0, old bench (a4554c2, R20)
     - 12
     - 1 to 20
     - 238
     - 2 (steer seeds 2 and 17, the step check of R20)
   * - 1.0
     - 12
     - 1 to 20
     - 240
     - 0
   * - 1.1
     - 12
     - 1 to 20
     - 240
     - 0

Window run
----------

``make bench-window`` passed on both releases, 9.7 s and 9.4 s in the four-state simulator for
6.2 ms of simulated time::

    6209747.9 ns window: frame 239 lasted 1023 samples, DRIFT 00fff7ff before its update and 0096b1b2 after,
                 steering of 0.2500 chip applied in frame 240

``make test-bench-window`` ran it on a copy of the RTL that takes the whole sample out of *S* at
the start of the last slot, mutant 91 of the sign-off draw, and it failed::

    6212312.9 ns check failed: steering of 0.0000 chip applied in frame 240, expected the refill of S
                 after the update held in frame 239

The same run took 9.2 s in Verilator on a quiet host, so it would add about a fifth to the
sign-off bench and stays outside it. Seeds 2 to 5 also passed on both releases.

Bench time
----------

The time that the sign-off command notes is the sum of the twelve runs' wall times, taken while
they run side by side, and it varies from run to run. Between two sign-off runs, unchanged tests
took 1.8 s and 3.1 s (``bist``) and 11.4 s and 14.6 s (``twoway``). On a quiet host after R21, the
bench of R19's commit took 47 s in the same check, where R19 had taken 41 s, and the new benches
of both releases took 52 s each.

The simulated time is 22.1 ms over release 1.0's twelve runs and 22.7 ms over release 1.1's.
Release 1.1's steer run is 0.52 ms longer for its tie sequence, and 0.15 ms of that are the new
gap frames. The steer and two-way runs take 9.7 ms of release 1.0's 22.1 ms, and they wait for
peers' reports. A report is sent one bit a frame over 80 frames, and the first that the chip can
difference is the report of frame 79, complete in frame 159. The unheld run waits for reports
too. No check was removed to shorten these runs, so the bench stays above 40 s on this host.

Not run
-------

No layout was built and no other sign-off check ran, since no design file changed. The CI of
commit c26c817 (``.ci/run``, empty HOME) passed in 1,024 s, 187 s more than before, for the short
regression of both releases.
