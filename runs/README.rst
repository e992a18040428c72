================================================================================
Runs
================================================================================

1 Run table
================================================================================

Every run that decided something is listed in the table below, with the
record that describes it. Setup figures are at SS 0.63 V 100 C in functional
mode. Until a layout exists they come from the timer on the synthesized
netlist with ideal clocks and no wires, and hold is at SS. Areas are
standard-cell area, without the 16 macros (19,310 um2 by their Liberty views).

===== ================================= =========== ======= ======= ====== ======== ===== ========
Run   Record                            Stage       WNS ps  TNS ps  Hold   Overflow DRC   Area um2
                                                                    ps
===== ================================= =========== ======= ======= ====== ======== ===== ========
001   ``001_first_synthesis.rst``       synthesis   -39     -263    -21    .        .     8,722
002   ``002_first_placement.rst``       placement   -30.8   -739    .      .        .     11,077
002   ``002_first_placement.rst``       trial tree  -54.7   -5,200  .      .        .     11,311
002   ``002_first_placement.rst``       global rte  -80.6   -4,250  .      0        .     11,311
003   ``003_clock_tree.rst``            clock tree  +8.0    0       +10.0  .        .     11,625
004   ``004_first_route.rst``           global rte  +24.4   0       +10.1  0        .     .
004   ``004_first_route.rst``           routed      +16.2   0       +4.5   0        0     11,929
005   ``005_final_layout.rst``          clock tree  +21.7   0       +9.9   .        .     11,751
005   ``005_final_layout.rst``          global rte  +14.1   0       +10.1  0        .     .
005   ``005_final_layout.rst``          routed      +9.9    0       +3.4   0        0     12,022
005   ``005_final_layout.rst``          sign-off    +15.8   0       +1.3   .        .     .
006   ``006_rtl_freeze_layout.rst``     placement   -29.3   -29     .      .        .     10,962
006   ``006_rtl_freeze_layout.rst``     clock tree  +47.4   0       +10.0  .        .     11,482
006   ``006_rtl_freeze_layout.rst``     routed      +40.9   0       -0.4   0        0     11,775
006   ``006_rtl_freeze_layout.rst``     ECO         +40.5   0       +10.1  0        0     11,877
007   ``007_full_signoff.rst``          sign-off    +45.7   0       +9.7   .        28    .
008   ``008_repack_pin_drc.rst``        sign-off    .       .       .      .        0     .
009   ``009_power_grid.rst``            placement   -31.3   -41     .      .        .     10,962
009   ``009_power_grid.rst``            clock tree  +45.9   0       +10.0  .        .     11,569
009   ``009_power_grid.rst``            routed      +45.5   0       +1.7   0        0     11,848
009   ``009_power_grid.rst``            ECO         +45.4   0       +10.5  0        0     11,983
010   ``010_timing_audits.rst``         sign-off    .       .       .      .        .     .
011   ``011_whole_signoff.rst``         sign-off    +56.7   0       +6.9   .        0     11,983
012   ``012_release.rst``               sign-off    +56.7   0       +6.9   .        0     11,983
013   ``013_grade_baseline.rst``        1.0 at 800  -43.7   .       .      .        .     11,983
013   ``013_grade_baseline.rst``        placement   -15.3   -71     .      .        .     10,987
013   ``013_grade_baseline.rst``        routed      +49.4   0       +2.3   0        0     11,872
013   ``013_grade_baseline.rst``        ECO         +49.4   0       +10.3  0        0     11,966
013   ``013_grade_baseline.rst``        sign-off    +53.6   .       +9.9   .        .     .
014   ``014_grade_grid.rst``            routed      .       .       .      .        6,800 .
014   ``014_grade_grid.rst``            placement   -22.2   .       .      .        .     10,990
014   ``014_grade_grid.rst``            routed      +44.8   0       +2.2   0        0     11,831
014   ``014_grade_grid.rst``            ECO         +44.8   0       +7.8   0        0     11,946
015   ``015_grade_signoff.rst``         sign-off    +49.8   0       +5.2   .        0     11,946
016   ``016_grade_1125_signoff.rst``     sign-off    +56.7   0       +6.9   .        0     11,983
017   ``017_release_1_1.rst``           sign-off    +49.8   0       +5.2   .        0     11,946
017   ``017_release_1_1.rst``           sign-off    +56.7   0       +6.9   .        0     11,983
017   ``017_release_1_1.rst``           sign-off    +49.8   0       +5.2   .        0     11,946
018   ``018_eco1_synthesis.rst``        synthesis   -63.8   .       .      .        .     8,610
018   ``018_eco1_synthesis.rst``        synthesis   -3.6    .       .      .        .     8,646
019   ``019_eco1_layout.rst``           global rte  +26.8   0       +10.5  0        .     12,168
019   ``019_eco1_layout.rst``           ECO         +24.3   0       +10.5  0        0     12,168
019   ``019_eco1_layout.rst``           global rte  +13.5   0       +2.6   0        .     12,133
019   ``019_eco1_layout.rst``           ECO         +18.6   0       +7.4   0        0     12,133
020   ``020_eco1_signoff.rst``          sign-off    +32.7   0       +7.1   .        0     12,168
020   ``020_eco1_signoff.rst``          sign-off    +28.4   0       +4.4   .        0     12,133
021   ``021_release_1_2.rst``           sign-off    +32.7   0       +7.1   .        0     12,168
021   ``021_release_1_2.rst``           sign-off    +28.4   0       +4.4   .        0     12,133
022   ``022_eco2_synthesis.rst``        synthesis   +1      .       .      .        .     8,587
022   ``022_eco2_synthesis.rst``        synthesis   +1      .       .      .        .     8,614
023   ``023_eco2_layout.rst``           ECO         +24.3   0       +10.5  .        0     12,168
023   ``023_eco2_layout.rst``           ECO         +18.6   0       +7.4   .        0     12,133
024   ``024_eco2_signoff.rst``          sign-off    +32.7   0       +7.1   .        0     12,168
024   ``024_eco2_signoff.rst``          sign-off    +28.4   .       +4.4   .        .     12,133
025   ``025_release_1_3.rst``           sign-off    +32.7   0       +7.1   .        0     12,168
025   ``025_release_1_3.rst``           sign-off    +28.4   0       +4.4   .        0     12,133
026   ``026_eco3_layout.rst``           ECO         +55.0   0       +9.3   .        0     12,153
026   ``026_eco3_layout.rst``           ECO         +12.5   0       +6.8   .        0     12,160
027   ``027_eco3_signoff.rst``          sign-off    +63.5   0       +8.0   .        0     12,153
027   ``027_eco3_signoff.rst``          sign-off    +23.2   0       +6.1   .        0     12,160
===== ================================= =========== ======= ======= ====== ======== ===== ========

Runs 001 to 012 and 016 are the 1.125 GHz grade, and runs 013 to 015 the
1.25 GHz grade, whose first row times the routed layout of release 1.0 at
800 ps. Run 017 holds the release runs of both grades: its first row is the
1.25 GHz grade at commit eac03f0, and its second and third are the 1.125
GHz and the 1.25 GHz grade at commit a2d62b0. Runs 018 to 021 are ECO 1,
in each pair the 1.125 GHz grade first; run 021 holds the release runs of
release 1.2, two rounds at commits 0f2e030 and 4929fa0 with equal figures.
Runs 022 to 025 are ECO 2, in the same order; run 025 holds the release runs of release 1.3.
Runs 026 and 027 are ECO 3, in the same order. Run 022's slack is synthesis's
own estimate, and its areas those of the netlists with both patches, which
the layout does not take. Run 024's second row holds the figures that the
recorded 1.25 GHz run wrote to runs/signoff.csv, whose verdict and report
were lost (run 024, section 4). Run 018's setup figures are those of
its worst class, the ``chN_wr_ready`` inputs, timed without wires (the
released netlists read -65.7 and -85.2 ps so), and its areas those of the
patched RTL's netlists. Run 019's global-route rows are after repair,
with hold at FF, and its layouts' global routes left 3 edges over the
adjusted capacity, each with free tracks.

A dot marks a figure that the stage does not give.
