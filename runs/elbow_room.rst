Room at the elbow (runs p1 and p2)
==================================

The lanes, the error-term stage and the phase stage make up most of the
cells, and their clock reaches them from the mux at the notch's inner
corner, so they belong at the elbow. The first floorplan left the elbow
about 0.47 mm2 of rows between the macros, against about 0.9 mm2 that the
cells need at the placement density.

Run p1
------

The east arm's capture buffers stood 250 um east of the elbow, the comb's
buffer 510 um below it, and the second error table against the comb. The
placer spilled the phase stage's rotor into the channel between the east
arm's buffers, and repair buffers landed up to 800 um from their nets. The
rotor's path from ``u_phase.rotor_iteration[3]`` to ``u_phase.u_rotor.rotor_x[18]``
missed by 7.47 ns, with 3 ns of slew on one of its gates.

Run p2
------

The east arm's buffers moved to 400 um east of the elbow, which keeps the
clock pin of the lower one within 1.8 mm of the mux, the comb's buffer to
760 um below it, and the second error table back to the west edge. The
phase stage then met within 0.4 ns, and the worst path moved to the lanes
(``u_lane[1]``, -4.0 ns), whose logic still split between the elbow and the
east arm.

Decision
--------

We keep the macros off the elbow: the east arm's buffers 400 um east of it,
and the comb's buffer on the south edge (from run p3 on). Together with the
rows cut to the clock's reach (see the clock reach record) this leaves about
1 mm2 of rows round the elbow.
