Run 019: memory of the whole sign-off
=====================================

``make signoff`` stopped before the sign-off on machines of 50.7 GB without swap, because its
memory check asked for 90 GB of memory and swap together. This run measured where the memory goes,
to find out whether fewer jobs would fit such a machine. They do not.

The layout of commit 1120df7 (the release 1.1 layout of run 018) was rebuilt into an empty build
folder on a machine of 50.7 GB. A 51.5 GB swap file was added for the measurement only, and the memory
of every process under the sign-off, resident and swapped together, was sampled every 5 s.

Whole run at two jobs
---------------------

``make signoff SIGNOFF_JOBS=2 THREADS=8`` passed lock, size, structure, design, grid, placement and
equiv, and was then stopped after 51 minutes, since its memory was known. Memory and swap together
peaked at 98.1 GB 34 minutes in, above the 88.7 GB of run 018 at four jobs. At that point the
sign-off's own process held 41.2 GB and the mutant check's two proofs 22.4 and 22.3 GB. The own
process reached 45.5 GB.

Single checks at one job
------------------------

Each check ran with ``signoff run --only CHECK -j 1`` and its own ``--out``. The three overlapped
at first, and the rtl check ran alone once the other two were stopped.

=========  ==================================================  ======================================
Check      Largest process                                     Stopped
=========  ==================================================  ======================================
rtl        the sign-off's own process, 54.8 GB, after a        not stopped: passed, 7 of 7 items,
           reader of the RTL of 22.4 GB had ended              in 2,720 s
mutants    the two proofs over all mutants, 24.4 and 24.1 GB,  in the proofs of single mutants,
           one at a time; the own process 1.5 GB               which stayed under 2 GB
timing     the timer, 4.6 GB; the own process 1.4 GB           after the first corners
=========  ==================================================  ======================================

The ``rtl`` check alone, with one job and nothing beside it, holds more than the machine's 50.7 GB
of memory. No job count can therefore run the whole sign-off on such a machine without swap, and
at two or four jobs the mutant proofs run beside it. The specification says that the sign-off fits
one machine up to about 110,000 synthesized cells, and the block has 126,835.

Result
------

The miss is listed in ``signoff/pending`` as ``signoff_memory``, with these figures. ``make signoff``
now states a need of 100 GB of memory and swap together, the higher of the peaks of runs 018 and
019, and its memory check no longer suggests fewer jobs, since they do not fit either. On a
machine of 50.7 GB, about 50 GB of swap must be added before ``make signoff``.

Not run: the mutant and timing checks were not judged to their end at one job, and no whole run
completed on this commit. The figures of release 1.1 stay those of run 018.
