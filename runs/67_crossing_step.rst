67: the crossing step in every slot
===================================

A copy of the RTL whose east window timer steps from crossing 4 to
crossing 5 at slot 14 instead of slot 13 (``slot_number > 5'd13`` for
``slot_number >= 5'd13`` in ``crossing_of``) passed every bench run of
commit 3dfa532. The RTL is unchanged. The bench's orbit run now holds the
test that was missing, and sign-off's faults check holds the bench to it.

Why no run caught it
--------------------

Only the accept decode reads the east timer's crossing and bunch number
(interface note, Accepts). At slot 13 the copy reads crossing 4 and bunch
B - 1, where the RTL reads crossing 5 and bunch B. For an accept of age a
of 1 crossing or more, the copy finds age a - 1 and crossing 4, so a - x +
7, and with it the accepted window and crossing, is the same as the RTL's.
Only an accept of the current crossing (a = 0) differs: the copy finds an
age of 3563 crossings, and the out-of-range event's header names window
w + 3 (mod 64) and crossing 1 in place of window w and crossing 5. A step
one slot early differs in the same way only for an accept of the next
crossing in the slot before the step. The bench's planned accepts of the
current crossing were at slots 0, 2 and 5 only, and it planned none of the
next crossing. The random run draws the age in whole windows with a
random crossing, which reaches the current or next crossing at one given
slot seldom.

The test
--------

The orbit run ends with an accept of the current crossing in each of the
20 slots, one a window, and then an accept of the next crossing in each of
the 20 slots. All 40 are out of range, and the bench compares each header
and trailer with the reference model, which takes the crossing as
floor(2s / 5) and the bunch number as (8w + x) mod 3564. The run's plan
grows by 40 windows (800 cycles).

Two sign-off faults, ``tests/faults/crossing_step_late.patch`` (the step at
slot 14) and ``tests/faults/crossing_step_early.patch`` (the step at slot
12), must fail the bench.

Copies of the timer
-------------------

Fourteen copies of ``rtl/top_window_timer.v``, each with one of the seven
steps of ``crossing_of`` one slot late (``>`` for ``>=``) or one slot early
(the threshold less one), were built outside the tree with the rest of the
RTL and bench of commit b53dac3 and run in the orbit, accepts and random
(seed 7) runs. The orbit run of commit 3dfa532 was run on the same 14
copies. The other nine runs were not run on them.

=========== ============ ============ ============ ============
step        orbit run    orbit run    accepts run  random run
at slot     (3dfa532)    (b53dac3)
=========== ============ ============ ============ ============
3 late      passes       fails        passes       passes
3 early     passes       fails        passes       passes
5 late      passes       fails        fails        passes
5 early     passes       fails        passes       passes
8 late      passes       fails        passes       passes
8 early     passes       fails        passes       passes
10 late     passes       fails        passes       passes
10 early    passes       fails        passes       passes
13 late     passes       fails        passes       passes
13 early    passes       fails        passes       passes
15 late     passes       fails        passes       passes
15 early    passes       fails        passes       passes
18 late     passes       fails        passes       fails
18 early    passes       fails        passes       passes
=========== ============ ============ ============ ============

Before, 2 of the 14 failed one of these runs; now the orbit run fails on
all 14. With the step at slot 14 the orbit run reads header 0a9024a9 at
edge 9361 where the model expects 0a902495 (window 21 and crossing 1 for
window 18 and crossing 5).

Sign-off
--------

``make signoff`` at b53dac3, from an empty build folder, rebuilt run 66's
layout, with the same DEF digests (top 350cf05e3e63d27bc8a47212ba351d5f,
station b27c4ca89dfbf1c05f50dd3467bf8a51), and ran both levels' sign-off
and every project check (excerpts 67_signoff_station.txt,
67_signoff_top.txt, 67_checks.txt).

- ``mcf_station``: SIGNOFF PASS with 30 checks (run 66 with ``--record``:
  29, the record check then writing rather than comparing).
- ``mcf_top``: SIGNOFF PASS with 32 checks. Bench 16 of 16 runs, faults 5
  of 5, the two new faults caught by the orbit run. Mutants: 93.3% of the
  whole draw and 95.0% of the control draw by the design's own bench, as
  on run 66; sign-off's own draw did not hold this mutant. The survivors are
  run 66's (16, 19 and 91).
- The main figures equal run 66's (record check, 18 of 18): setup +0.976
  ns, hold +0.030 ns, power 69.04 mW, latency 56.
- ``signoff run --release`` at 82b9686 (the fault descriptions corrected,
  the patches unchanged), each level with its own ``--out``: SIGNOFF PASS
  at both levels, the station with 30 checks and the top with 32 (excerpt
  67_release.txt).
- A fresh clone of 7e5b93c, with an empty build folder and HOME: ``make
  signoff`` in 3,778 s, DEFs identical to run 66's, SIGNOFF PASS at both
  levels (29 and 31 checks, the lock check not applicable there), every
  project check passed, exit 0 (excerpt 67_fresh_clone.txt). ``.ci/run``
  in another fresh clone of 7e5b93c with an empty HOME: 8 of 8 steps pass
  in 722 s. The orbit run's port check now covers 10,864 top cycles
  (10,026 before).
