.. ----------------------------------------------------------------------------
.. bench_n1.rst  Seed-dependent failures of the 1.1 migrate run
.. ----------------------------------------------------------------------------

==================================================
Run N1: the 1.1 migrate run over simulator seeds
==================================================

The sign-off command runs each testbench run with one seed. A probe for the
release 2.0 plan ran the 1.1 testbench in the simulator (Poppy) with other
seeds and found the ``migrate`` run failing on some of them, on the
unmodified 1.1 RTL, while 1.0's ``migrate`` run passed seeds 1 to 6. The
1.1 RTL, model and testbench were taken from commit f3221e6 and from commit
61412bb (the testbench with ``hold_rank7``), each with the 1.1 patch
applied, and run as

    poppy sim -f files.f --top lathe_ras_tb --seed N --threads 1 --timescale 1ns/1ps -nospecify +test=migrate +period_ns=1

The verdicts for seeds 1 to 8 are these. Verilator draws other stimulus
for the same seed numbers.

===============================  ==========================  ==========================
Testbench                        Error log failure, seeds    Scrub failure, seeds
===============================  ==========================  ==========================
f3221e6, simulator               2                           4, 6, 8
61412bb, simulator               1, 4, 8                     3
both, Verilator                  3                           2, 7
1.0 (f3221e6), simulator         none                        none
===============================  ==========================  ==========================

The two messages are these:

    end of run migrate: ERROR_LOG_ADDR reads 80000000, model 80000001
    corrected scrub line 60000002 neither written back nor cancelled by a write

1 Causes
========

Both faults are in the testbench. The RTL does what the interface
specifies in both traces, and the reference model is not involved.

* ``looks_like_scrub`` (``tb/lathe_ras_tb.sv``) takes a scheduler read as a
  host read while a mesh read of the same address is outstanding. It
  compares the mesh's logical address with the scheduler's physical one and
  so ignores the boundary remap of a migrated rank. In seed 2 of f3221e6,
  rank 2 is held on spare rank 0; a host read of rank 2 line 0 goes to
  0x0000_0000 (edge 1921), and while it is outstanding the patrol reads
  physical 0x4000_0000 (edge 1936). The bench counts that patrol line as a
  host line, so its log model skips the first uncorrectable scrub line and
  expects line 1, while the RTL logs line 0 (edge 1963 in ``ras_err_log``).
  The same function is in the 1.0 testbench, where no check depends on it.
* ``test_migrate`` leaves the patrol running to the end, unlike every other
  run. The log checks of 1.1 move its end-of-run check about 96 cycles
  later, into rank 3, where every patrol line is corrected. Line
  0x6000_0002 was read at edge 2839 and its write-back granted at 2862, two
  cycles after the check at 2860.

2 Fix
=====

Five lines of the testbench: a waiting host read explains a scheduler read
only where its line is not remapped (``ref_physical(addr) == addr``), and
``test_migrate`` turns the patrol off after its last ``read_rank`` and waits
for the block to be quiet before its audit. With both, ``migrate`` passed
seeds 1 to 8 on both testbenches in the simulator and in Verilator, and the
other eleven runs passed with seed 1. Each half alone leaves the other
failure. The fix was made on a scratch copy and is not yet in the
repository: it changes the testbench, which release run V3 had already
taken, so it lands with the next change of the testbench, with the 1.1
patch regenerated around it.

3 Not run
=========

The sign-off bench check, the gate-level runs and the mutant draws were not
run with the fix, and the other eleven runs only with seed 1. Two similar
classifications were left alone because no run reaches them:
``looks_like_copy`` would count a patrol read of the rank being copied as
a copy read, and the spare rank test in ``looks_like_scrub`` treats a read
of the spare rank as a host read while its line is still above the
boundary.
