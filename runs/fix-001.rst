fix-001 to fix-003: the release 1.4 fix
=======================================

These runs built the functional fix of release 1.4 (see the specification,
Release 1.4 fix) on 4 threads in the main build: the partition's change on
run ch-011's routed database, and the top's on release 1.3's (run rec-012),
with the changed partition's views. The partition's layout is that of
fix-001 in every run, and the top's differs.

======= ================================================ ============================================
Run     Change                                           Outcome
======= ================================================ ============================================
fix-001 partition: the 62 changed registers' cones from  partition: 452 gates in, 295 out, 1,268
        the patched netlist (read pointers, quiet count, nets routed again, no router violation,
        flush state); top: the same for the nine port  flow setup +15.6 ps, hold +13.0 ps. Top:
        registers                                        first stopped at the edits, since the new
                                                         isolation buffers took release 1.2's names
                                                         (eco_tap_N); with the prefix fix, 410 gates
                                                         in for 9 registers and 197 start nets
                                                         tapped, flow setup -6.9 ps (TNS -9.0 ps),
                                                         hold +5.5 ps, one start cell moved 0.27 um
fix-002 top: an AND gate in front of each port           flow setup -94.3 ps (TNS -456 ps): the
        register's data input, fed by the stage before   gates were pulled together by their shared
        the core reset, placed by the ECO's rounds       input, far from their registers, and the
                                                         late next state crossed the die twice
fix-003 the same gates standing beside their registers   9 gates, 1 isolation buffer and 3 repair
                                                         buffers in, 23 nets routed again, flow
                                                         setup +1.65 ps and hold +5.90 ps; sign-off
                                                         slack +11.529 ps and +8.688 ps
======= ================================================ ============================================

The top's cones in fix-001 are rebuilt from the resynthesized netlist back to
registers, as release 1.2's ECO did, and ``in_ready``'s cone holds the skid's
whole occupancy logic, so the change touched far more than its nine
registers. Before the crowded-path repair, fix-001's report had the skid
paths at -31.4 ps (``u_intake.lanes[0].u_skid.slots[0].packet[47]`` to
``u_scoreboard0.outstanding[4]``). The change itself is smaller: each port
register's new next state is its old one ANDed with the inverted stage before
the core reset, which that stage's flop already gives on its QN pin. fix-002
wrote that as nine gates, and its report shows why their place matters::

     1   20.6  172.3   92.7 1349.1 ^ u_intake.lanes[1].u_skid._028_/Y (OA21x2_ASAP7_75t_R)
     1   21.8   61.9   77.3 1426.5 ^ fix_1/Y (AND2x6_ASAP7_75t_L)
                                            -94.6   slack (VIOLATED)

fix-003 fixes each gate's place at its register before legalization. The
flow's own extraction reads setup +1.65 ps, where release 1.3's start reads
+10.6 ps on the same extraction. Sign-off's slack check on fix-003 reads
+11.529 ps and +8.688 ps, against release 1.3's +11.526 ps and +8.670 ps, so
the flow's extraction is pessimistic at these paths, as it was for the
recovery (see the specification, Power recovery).

The partition's whole sign-off run on fix-001 (outside the release run, not
recorded) passed every check but two: ``record``, since the run was not
recorded, and ``mutants``, with 25 of 30 mutants caught (83.3%, at least 85%
needed). The survivors were a dropped-word adder bit, two sector-tracker
constants, a reset constant of a write pointer synchronizer and a bit of the
reader hold count (whose mutant counts the same eight cycles in another
order). The alignment run now sends 32 unsolicited sectors instead of 16, so
that the dropped-word count passes 64 before it is compared, and the adder
mutant fails it. Figures of that run: setup +25.3 ps, hold +12.4 ps, 7.47 mW.

The top's coverage and mutants, and its equivalence and frozen checks, passed
in separate runs of those checks alone on fix-003, before the bench change.
The project's checks passed on fix-001 and fix-003 before the release run:
scan shift (partition 5,284 flops on 6 chains, top's 28 chains), Gray (6 and
24 buses), targets, four-state, flat timing (func setup +1.7 ps at SS, hold
+9.5 ps at FF, shift counted +11.8 ps; core clock 463.9 ps and 59.7 ps at SS,
290.6 ps and 49.3 ps at FF, against 600 ps and 100 ps) and the bench with its
probes (15 runs).

========================================= ============== ==============
Figure                                    1.3 (rec-012)  fix-003
========================================= ============== ==============
Top cells added, removed, moved                          13, 0, 0
Partition cells added, removed, moved                    679, 295, 0
Nets routed again (top, partition)                       23, 1,268
Setup at SS, func (sign-off slack check)  +11.526 ps     +11.529 ps
Hold at FF, both modes (sign-off)         +8.670 ps      +8.688 ps
Partition setup and hold (sign-off)       +27.9, +12.5   +25.3, +12.4
========================================= ============== ==============
