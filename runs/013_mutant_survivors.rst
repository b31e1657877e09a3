Run 013: the four surviving mutants
===================================

Runs 009 to 011 left the same four mutants alive. Each was applied to a scratch copy of the RTL
outside the repository, and every run of the bench was built in Verilator for it with a logger of
the stream handshakes added to a scratch copy of the bench. The log gives every cycle in which a
ready, ``flow_out_valid`` or ``flow_out_ready`` changes.

=================================================  =========  ==========================================
Mutant                                             Bench      Handshakes against the RTL (12 runs)
=================================================  =========  ==========================================
``u_seed.w_taken`` stuck at 0                      12 pass    equal
``held != 0`` stuck at 1 (band loader)             12 pass    equal
``next_valid`` as the condition of                 12 pass    ``pix_in_ready`` moved in every run,
``last_source`` (tensor unit)                                 ``flow_out_valid`` edges equal
=================================================  =========  ==========================================

Cause
-----

The first two are redundant terms. A second ``w_load`` within the four pipeline cycles that
``w_taken`` covers is already barred by ``w_x``, which is 0 or 1 there, and ``beat_written`` is
empty whenever ``held`` is 0. The tensor mutant changes only the order of template port grants after
an idle cycle, so the cycles in which ``pix_in_ready`` rises move by a few cycles while the flow-out
beats, their cycles and the workload figures (62,621, 128 and 2,324 cycles) stay the same. The
interface page lets ready move at any time, so no port rule catches it. The bench guide gives the
reasoning cycle by cycle under Surviving mutants.

The fill scheduler's late-read bypass is never used with two lanes. With the bypass taken out, the
four-lane core bench passes case ``small`` and fails case ``workload`` with 109 errors, and the RTL
passes both::

   tb_core_smoke: cycle 17472 fill pass 34 column 1 row 8 is 1e0, expected 195

Result
------

No test was added, so the bench and its run times are those of run 011. Before this work the twelve
runs took 28.0 s together in Verilator (5.3 s for ``reach``, the longest), against the
sign-off's 40 s. A partial sign-off of the bench, coverage and mutants on the RTL and bench of commit 9be981a, which this work leaves unchanged, with
its own output folder and ``-j 4``, gave::

   PASS  bench        16 of 16 items passed, 187 s
   PASS  coverage     10 of 10 items passed, 209 s
   PASS  mutants      2 of 2 items passed, 1635 s
   pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   pass control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
   note: survivor 2 (all): rtl/ofe_sequencer_fill.sv:398: 'return_valid[1] && return_late[1]'
     stuck at 0, in the logic of u_fill.column_value

The draw is that of runs 010 and 011, and the four survivors are the four above, each the same
change as the scratch copy. The four survivors of the control draw were not looked at. The
mutant check's proofs did not decide the two redundant terms, so they stay survivors there. The
bench was not run again after the change, because only documents changed.
