.. ====================================================================
.. runs.rst
.. Table of layout and sign-off runs
.. ====================================================================

==================
Iseo-TCN run table
==================

1 Runs
======

Every run that decided something is listed below with the stage it
reached. Slack is the worst over modes and corners in nanoseconds, at the
slow corner for setup. Overflow counts global-route edges over their
adjusted capacity, DRC the router's markers, and area the standard-cell
area with its utilization (cells and macros over the core). A dash means
that the stage did not produce the figure.

===== ================ ======== ============ ======= ====== ======= ======== ===== ====================== ==========================
Run   Date             Commit   Stage        WNS     TNS    Hold    Overflow DRC   Area                   Record
===== ================ ======== ============ ======= ====== ======= ======== ===== ====================== ==========================
1     2026-12-20 16:10 9af6c41  detail place +0.694  0      \-      \-       \-    492,733 um2 (52.9 %)   `01_trial_placement.rst`
2     2026-12-20 16:32 9af6c41  clock tree   -0.556  -0.993 -0.044  \-       \-    513,412 um2 (53.5 %)   `02_tree_reset_bound.rst`
3     2026-12-20 17:01 a380945  final        +0.804  0      +0.063  2        0     516,901 um2 (53.6 %)   `03_first_route.rst`
4     2026-12-20 17:27 a380945  sign-off     +0.786  0      +0.045  \-       0     516,900 um2            `04_signoff_full1.rst`
5     2026-12-20 18:03 811e0d8  final        +1.214  0      +0.045  2        0     516,843 um2 (54.4 %)   `05_frozen_outline.rst`
6     2026-12-20 18:08 cd90542  sign-off     +1.215  0      +0.006  \-       0     516,843 um2 (54.4 %)   `06_signoff_full2.rst`
7     2026-12-20 19:00 2d71caf  sign-off     +0.915  0      +0.066  4        0     520,386 um2 (54.5 %)   `07_signoff_hold_margin.rst`
8     2026-12-20 20:21 1250aad  sign-off     +0.915  0      +0.066  4        0     520,386 um2 (54.5 %)   `08_signoff_repeat.rst`
9     2026-12-20 21:46 c028b57  sign-off     +0.915  0      +0.066  4        0     520,386 um2 (54.5 %)   `09_outline_goals.rst`
10    2026-12-20 22:24 65b1e6e  sign-off     +0.329  0      +0.090  0        0     548,537 um2 (55.3 %)   `10_final_first_layout.rst`
11    2026-12-20 23:14 5411a55  final        +0.812  0      +0.058  0        0     549,489 um2 (55.3 %)   `11_final_strap_columns.rst`
12    2026-12-20 23:16 cd7b521  sign-off     +0.786  0      +0.033  0        0     549,489 um2 (55.3 %)   `12_final_signoff.rst`
13    2026-12-21 00:05 cd7b521  record       +0.786  0      +0.033  \-       \-    549,489 um2            `13_final_record.rst`
14    2026-12-21 00:18 efd5dc5  release base +0.915  0      +0.066  4        0     520,386 um2 (54.5 %)   `14_release.rst`
14    2026-12-21 00:39 efd5dc5  release fin. +0.786  0      +0.033  0        0     549,489 um2 (55.3 %)   `14_release.rst`
15    2026-12-21 03:07 6d9d3d0  final base   +0.906  0      +0.060  1        0     532,289 um2 (54.8 %)   `15_spare_cells.rst`
15    2026-12-21 02:54 6d9d3d0  final fin.   +0.534  0      +0.031  0        0     562,961 um2 (55.7 %)   `15_spare_cells.rst`
16    2026-12-21 03:42 4c28d0e  sign-off met -0.244  -0.244 +0.060  \-       0     532,289 um2 (54.8 %)   `16_metal_eco.rst`
16    2026-12-21 04:38 06ce721  record metal +0.715  0      +0.060  \-       0     532,289 um2 (54.8 %)   `16_metal_eco.rst`
17    2026-12-21 04:45 6f5619b  release base +0.906  0      +0.060  1        0     532,289 um2 (54.8 %)   `17_release.rst`
17    2026-12-21 05:11 6f5619b  release fin. +0.534  0      +0.031  0        0     562,961 um2 (55.7 %)   `17_release.rst`
17    2026-12-21 05:32 6f5619b  release met. +0.715  0      +0.060  \-       0     532,289 um2 (54.8 %)   `17_release.rst`
18    2026-12-21 07:02 6f5619b  extra DRC    \-      \-      \-      \-       0     532,289 um2 (54.8 %)   `18_extra_drc.rst`
18    2026-12-21 07:33 b1a6cbd  extra DRC f. \-      \-      \-      \-       3     564,525 um2 (55.7 %)   `18_extra_drc.rst`
18    2026-12-21 08:18 050c143  extra DRC f. \-      \-      \-      \-       0     564,525 um2 (55.7 %)   `18_extra_drc.rst`
19    2026-12-21 08:18 050c143  record fin.  +0.915  0      +0.074  0        \-    564,525 um2 (55.7 %)   `19_final_layout.rst`
20    2026-12-21 08:24 3b82a9b  release base +0.906  0      +0.060  1        0     532,289 um2 (54.8 %)   `20_release.rst`
20    2026-12-21 08:24 3b82a9b  release fin. +0.915  0      +0.074  0        0     564,525 um2 (55.7 %)   `20_release.rst`
20    2026-12-21 08:24 3b82a9b  release met. +0.715  0      +0.060  \-       0     532,289 um2 (54.8 %)   `20_release.rst`
21    2026-12-21 12:13 c283845  power fin.   \-      \-      \-      \-       \-    564,525 um2 (55.7 %)   `21_power_baseline.rst`
22    2026-12-21 13:21 82cb5fd  final fin.   +0.914  0      +0.097  0        0     563,192 um2 (55.7 %)   `22_power_measures.rst`
23    2026-12-21 13:45 d4c1701  record fin.  +0.916  0      +0.106  \-       \-    563,192 um2 (55.7 %)   `23_final_record.rst`
24    2026-12-21 14:00 bcf74f7  release base +0.906  0      +0.060  1        0     532,289 um2 (54.8 %)   `24_release.rst`
24    2026-12-21 14:00 bcf74f7  release fin. +0.916  0      +0.106  0        0     563,192 um2 (55.7 %)   `24_release.rst`
24    2026-12-21 14:00 bcf74f7  release met. +0.715  0      +0.060  \-       0     532,289 um2 (54.8 %)   `24_release.rst`
25    2026-12-21 17:15 1f0a79c* placed 150   -0.030  -0.030 \-      \-       \-    533,820 um2 (54.9 %)   `25_grade_trial.rst`
26    2026-12-21 17:33 1f0a79c  sign-off 150 -0.046  -0.065 +0.053  1        0     555,088 um2 (55.4 %)   `26_grade_layout.rst`
26    2026-12-21 18:23 0dbfa2b  final 150    +0.171  0      +0.060  0        0     567,307 um2 (55.8 %)   `26_grade_layout.rst`
27    2026-12-21 18:20 0dbfa2b  record 150   +0.093  0      +0.068  \-       \-    567,307 um2 (55.8 %)   `27_grade_signoff_groups.rst`
28    2026-12-21 18:47 c066310  release base +0.906  0      +0.060  1        0     532,289 um2 (54.8 %)   `28_release.rst`
28    2026-12-21 18:47 c066310  release fin. +0.916  0      +0.106  0        0     563,192 um2 (55.7 %)   `28_release.rst`
28    2026-12-21 18:47 c066310  release 150  +0.093  0      +0.068  0        0     567,307 um2 (55.8 %)   `28_release.rst`
28    2026-12-21 18:47 c066310  release met. +0.715  0      +0.060  \-       0     532,289 um2 (54.8 %)   `28_release.rst`
29    2026-12-21 22:28 f82d43f  placed sp    +0.964  0      \-      \-       \-    527,872 um2 (56.4 %)   `29_sp_trial.rst`
29    2026-12-21 22:34 f82d43f  grt sp       +0.892  0      +0.150  0        \-    558,759 um2 (57.6 %)   `29_sp_trial.rst`
29    2026-12-21 22:38 75df0fb  grt sp       +0.915  0      +0.142  0        \-    555,999 um2 (57.5 %)   `29_sp_trial.rst`
30    2026-12-21 22:40 75df0fb  final sp     +0.919  0      +0.079  0        0     556,005 um2 (57.5 %)   `30_sp_layout.rst`
30    2026-12-21 22:41 75df0fb  sign-off sp  +0.919  0      +0.091  0        0     556,005 um2 (57.5 %)   `30_sp_layout.rst`
31    2026-12-21 23:17 4e13636  sign-off sp  +0.919  0      +0.091  0        0     556,005 um2 (57.5 %)   `31_sp_signoff.rst`
32    2026-12-22 00:21 046a525  release base +0.906  0      +0.060  1        0     532,289 um2 (54.8 %)   `32_release.rst`
32    2026-12-22 00:21 046a525  release fin. +0.916  0      +0.106  0        0     563,192 um2 (55.7 %)   `32_release.rst`
32    2026-12-22 00:21 046a525  release 150  +0.093  0      +0.068  0        0     567,307 um2 (55.8 %)   `32_release.rst`
32    2026-12-22 00:21 046a525  release sp   +0.919  0      +0.091  0        0     556,005 um2 (57.5 %)   `32_release.rst`
32    2026-12-22 00:21 046a525  release met. +0.715  0      +0.060  \-       0     532,289 um2 (54.8 %)   `32_release.rst`
33    2026-12-22 04:39 881f341  final fmetal +0.914  0      +0.097  \-       0     563,192 um2 (55.7 %)   `33_fmetal_layout.rst`
33    2026-12-22 04:52 840000a  final fmetal +0.914  0      +0.097  \-       0     563,192 um2 (55.7 %)   `33_fmetal_layout.rst`
34    2026-12-22 05:54 7f0c2f9  record fmet. +0.916  0      +0.106  \-       \-    563,192 um2 (55.7 %)   `34_fmetal_signoff.rst`
35    2026-12-22 14:10 365e74a  release base +0.906  0      +0.060  1        0     532,289 um2 (54.8 %)   `35_release.rst`
35    2026-12-22 14:10 365e74a  release fin. +0.916  0      +0.106  0        0     563,192 um2 (55.7 %)   `35_release.rst`
35    2026-12-22 14:10 365e74a  release 150  +0.093  0      +0.068  0        0     567,307 um2 (55.8 %)   `35_release.rst`
35    2026-12-22 14:10 365e74a  release sp   +0.919  0      +0.091  0        0     556,005 um2 (57.5 %)   `35_release.rst`
35    2026-12-22 14:10 365e74a  release met. +0.715  0      +0.060  \-       0     532,289 um2 (54.8 %)   `35_release.rst`
35    2026-12-22 14:10 365e74a  release fme. +0.916  0      +0.106  \-       0     563,192 um2 (55.7 %)   `35_release.rst`
36    2026-12-22 16:50 2c18d4b  final fmetal +0.914  0      +0.097  \-       0     563,192 um2 (55.7 %)   `36_fmetal_enable.rst`
36    2026-12-22 17:07 46f7e91  sign-off fme +0.916  0      +0.106  \-       0     563,192 um2 (55.7 %)   `36_fmetal_enable.rst`
37    2026-12-22 17:56 57d4f1b  release base +0.906  0      +0.060  1        0     532,289 um2 (54.8 %)   `37_release.rst`
37    2026-12-22 17:56 57d4f1b  release fin. +0.916  0      +0.106  0        0     563,192 um2 (55.7 %)   `37_release.rst`
37    2026-12-22 17:56 57d4f1b  release 150  +0.093  0      +0.068  0        0     567,307 um2 (55.8 %)   `37_release.rst`
37    2026-12-22 17:56 57d4f1b  release sp   +0.919  0      +0.091  0        0     556,005 um2 (57.5 %)   `37_release.rst`
37    2026-12-22 17:56 57d4f1b  release met. +0.715  0      +0.060  \-       0     532,289 um2 (54.8 %)   `37_release.rst`
37    2026-12-22 17:56 57d4f1b  release fme. +0.916  0      +0.106  \-       0     563,192 um2 (55.7 %)   `37_release.rst`
38    2026-12-23 03:49 71b43f3  route gate f -1.522  -825   +0.095  1        \-    580,149 um2 (56.1 %)   `38_core_reset_layouts.rst`
38    2026-12-23 03:57 d94a162  final base   +0.919  0      +0.105  3        0     531,545 um2 (54.8 %)   `38_core_reset_layouts.rst`
38    2026-12-23 03:59 d94a162  final fin.   +0.914  0      +0.071  0        0     566,390 um2 (55.7 %)   `38_core_reset_layouts.rst`
38    2026-12-23 04:03 d94a162  final 150    +0.074  0      +0.054  2        0     566,926 um2 (55.8 %)   `38_core_reset_layouts.rst`
38    2026-12-23 03:59 d94a162  final sp     +0.916  0      +0.051  0        0     552,202 um2 (57.3 %)   `38_core_reset_layouts.rst`
38    2026-12-23 04:11 d94a162  final metal  +0.919  0      +0.105  \-       0     531,545 um2 (54.8 %)   `38_core_reset_layouts.rst`
38    2026-12-23 04:11 d94a162  final fmetal +0.914  0      +0.071  \-       0     566,390 um2 (55.7 %)   `38_core_reset_layouts.rst`
38    2026-12-23 05:39 bf7c815  final metal  -0.293  -0.293 +0.102  \-       0     534,243 um2 (54.9 %)   `38_core_reset_layouts.rst`
38    2026-12-23 05:55 3a83e5a  final base   +0.918  0      +0.037  1        0     536,870 um2 (54.9 %)   `38_core_reset_layouts.rst`
38    2026-12-23 05:57 3a83e5a  final fin.   +0.907  0      +0.113  0        0     566,944 um2 (55.8 %)   `38_core_reset_layouts.rst`
38    2026-12-23 05:57 3a83e5a  final 150    +0.068  0      +0.045  1        0     565,628 um2 (55.7 %)   `38_core_reset_layouts.rst`
38    2026-12-23 06:06 3a83e5a  final sp     +0.914  0      +0.062  0        0     553,530 um2 (57.4 %)   `38_core_reset_layouts.rst`
38    2026-12-23 05:55 3a83e5a  final metal  +0.918  0      +0.038  \-       0     536,870 um2 (54.9 %)   `38_core_reset_layouts.rst`
38    2026-12-23 06:01 3a83e5a  final fmetal +0.623  0      +0.113  \-       0     566,944 um2 (55.8 %)   `38_core_reset_layouts.rst`
39    2026-12-23 07:11 9fa2599  release base +0.911  0      +0.051  1        0     536,870 um2 (54.9 %)   `39_release.rst`
39    2026-12-23 07:11 9fa2599  release fin. +0.906  0      +0.113  0        0     566,944 um2 (55.8 %)   `39_release.rst`
39    2026-12-23 07:11 9fa2599  release 150  +0.100  0      +0.060  1        0     565,628 um2 (55.7 %)   `39_release.rst`
39    2026-12-23 07:11 9fa2599  release sp   +0.914  0      +0.057  0        0     553,530 um2 (57.4 %)   `39_release.rst`
39    2026-12-23 07:11 9fa2599  release met. +0.876  0      +0.052  \-       0     536,870 um2 (54.9 %)   `39_release.rst`
39    2026-12-23 07:11 9fa2599  release fme. +0.152  0      +0.113  \-       0     566,944 um2 (55.8 %)   `39_release.rst`
===== ================ ======== ============ ======= ====== ======= ======== ===== ====================== ==========================

Run 33's rows are the flow's own report after the change's stage, the
first of the mapping that sign-off's equivalence checks rejected (try D)
and the second as built (try E).

Run 29's rows are the derivative's placement and global route in
attempt B, with the channel rows closed on both sides of each bank and
kept closed, and its global route in attempt D, as built. Run 30's second
row is the first whole sign-off run, which failed only on the record rows
that run 31 then wrote.

Run 25 (marked ``*``) ran on the working tree before commit 1f0a79c,
with an empty grade patch and without the hook that fixes the feature
port registers, and its slack is the placed slack with the SRAM clock
pins 1.1 ns ahead as an ideal latency. Run 26's first row gives the
sign-off command's timing groups on the first routed grade.

Runs 15 and 16 give the sign-off command's figures from its timing and
layout groups (run 15's base and final, and run 16's second line, which
wrote the record rows), and the first metal run's whole sign-off, which
failed on setup. Run 15's layouts were built with commit 6d9d3d0's spare
cells before it was committed. Run 2 used the flow of run 3 before its
constraint change, so its commit is the last one before that change. Runs
1 to 9 are of the base revision, runs 10 to 13 of the final revision,
run 14 of both, run 15 of both with spare cells, run 16 of the metal
revision, run 17 of all three, run 18 of the kit's extra DRC rules alone
(the base and metal layouts of release 1.1, then the final's first and
second layouts of release 1.2), run 19 of the final's record groups and
run 20 of all three, run 21 of the final's power over the computing and waiting windows on
release 1.2's layout, run 22 of the final's power measures (layouts in a
scratch clone), run 23 of the record rows of the final's two
configurations, run 24 of all three with the final's wait
configuration, runs 25 to 27 of the 150 MHz grade (its placement
trial, its layout and its sign-off groups with the record rows), run
28 of all four layouts with the final's wait configuration, and runs 29
to 31 of the single-port derivative (its floorplan trial, its layout
with its first whole sign-off, and its record rows, power while waiting,
extra DRC rules, benches and second whole sign-off), run 32 of all
five layouts with the final's wait configuration, runs 33 and 34 of
the fmetal revision (its metal-only change, and its sign-off groups with
the record rows of both windows), run 35 of all six layouts with the
wait configurations of the final and the fmetal revision, run 36 of
the fmetal revision's gate enable of release 1.7 with its record rows and
whole sign-off runs of both windows, run 37 of all six layouts with
the wait configurations of the final and the fmetal revision, run 38 of
the AXI slave's repair with the layouts of release 1.8 and their record
rows, and run 39 of all six of those layouts with both wait
configurations.
Run 10's sign-off ran only the logic, timing and layout groups, and its
RTL was the ECO patch as it stood before commit 3821071, equal to it but
for comments.

``runs/signoff.csv`` holds the main figures of run 38 for all eight
configurations, written by the sign-off command's ``--record`` option in
runs of the groups that give them. The sign-off command compares every
later whole run of each configuration with its own rows.
