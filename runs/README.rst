.. =============================================================================
.. README.rst  Table of implementation runs
.. =============================================================================

====
Runs
====

Each run that decided something has a record beside this file. The table
below lists them in order. Setup figures are at SS with the aged derates in
mode ``func``; hold is at the corner named. Area is standard-cell area
without macros, taps or fill. Run r007 is the sign-off of release 1.0. Runs
r009 and r010 are of release 1.1 (ECO 1), whose sign-off in r010 also signed
off release 1.0 again; their figures are release 1.1's, and r010's record
gives release 1.0's beside them. Runs r011 to r013 are of the 1.0 GHz grade
(releases 1.2 and 1.2.1), with its figures at 1.0 ns; r012 and r013 also
signed off releases 1.0 and 1.1 again, and r012's record gives their figures
beside the grade's. Run r014 is the census of release 1.1's layout, with its
figures, r015 the attempts at the low-power build's goals (figures of the
build that release 1.3 takes), and r016 the sign-off of release 1.3, the
low-power build, with releases 1.0 to 1.2.1 again. Run r017 is the spare-cell
base of release 1.4, r018 ECO 2 made on it in metal and vias only, and r019
the release run of release 1.4, with every earlier release again. Runs r020
and r021 are of the portrait derivative (release 1.5): its first floorplan,
and its sign-off with the bump columns that r020 showed it needed. Run r022
is the release run of release 1.5, with every earlier release again. Runs
r023 to r025 are of the 128-frame window derivative (release 1.6): its trial
synthesis and floorplans, its first full pass with the sign-off that moved its
bump columns, and the sign-off of the pass at its RTL freeze. Run r026 is the
release run of release 1.6, with every earlier release again; its figures
are the derivative's. Runs r027 to r029 mend the event staging (specification,
section 26): ECO 3 in metal on release 1.4 (release 1.4.1), and the portrait
and window derivatives laid out again (releases 1.5.1 and 1.6.1). Run r030 is
their release run, with every earlier release again; its figures are the
window derivative's. Runs r031 to r033 mend the event staging again, at the
header-lane acceptance, because the first mend freed expired qualifier entries
late: ECO 4 in metal on release 1.4 (release 1.4.2), and both derivatives laid
out again (releases 1.5.2 and 1.6.2), each signed off alone.

=====  ==========  =========  ===========  ========  ===============  ========  =====  ===========  =====================================
Run    Commit      Stage      WNS (ps)     TNS (ps)  Hold WNS (ps)    Overflow  DRC    Area (um2)   Record
=====  ==========  =========  ===========  ========  ===============  ========  =====  ===========  =====================================
r001   946396c     place      +58.7        0         -5.1 (ideal)     n/a       n/a    3,615        r001_first_placement.rst
r002   c93de97     finish     +34.8        0         +17.2 (FF)       0         0      3,888        r002_first_route.rst
r003   c93de97     signoff    +34.8        0         +17.2 (FF)       0         268    3,794        r003_first_signoff.rst
r004   1342d3a     signoff    +64.0        0         +16.1 (FF)       0         0      3,793        r004_signoff_pass.rst
r005   e9e3c82     signoff    +64.0        0         +16.1 (FF)       0         0      3,793        r005_signoff_handoff.rst
r006   ee5f92d     signoff    +64.2        0         +14.4 (FF)       0         0      3,746        r006_eco_reports.rst
r007   b3929d5     release    +64.2        0         +14.4 (FF)       0         0      3,746        r007_release.rst
r008   f10b7d9     signoff    +64.2        0         +14.4 (FF)       0         0      3,746        r008_view_check.rst
r009   e7a969f     eco1       +56.2        0         +14.0 (FF)       0         0      3,750        r009_eco1.rst
r010   0be0b6d     release    +56.2        0         +14.0 (FF)       0         0      3,750        r010_release_1_1.rst
r011   80dace4     signoff    +41.2        0         +14.5 (FF)       0         0      3,747        r011_grade_1ghz.rst
r012   09f80cd     release    +41.2        0         +14.5 (FF)       0         0      3,747        r012_release_1_2.rst
r013   56e4db1     release    +41.2        0         +14.5 (FF)       0         0      3,747        r013_release_1_2_1.rst
r014   b1577cb     census     +56.2        0         +14.0 (FF)       0         0      3,750        r014_census.rst
r015   43e0ad6     signoff    +68.0        0         +7.0 (FF)        0         0      3,602        r015_low_power_attempts.rst
r016   62f4f27     release    +68.0        0         +7.0 (FF)        0         0      3,602        r016_release_1_3.rst
r017   a0504bb     signoff    +70.7        0         +14.8 (FF)       0         0      3,786        r017_spare_base.rst
r018   671870a     eco2       +68.3        0         +14.8 (FF)       0         0      3,786        r018_eco2.rst
r019   8b3eb17     release    +68.3        0         +14.8 (FF)       0         0      3,786        r019_release_1_4.rst
r020   e384e0f     signoff    +54.5        0         +14.6 (FF)       0         0      3,722        r020_portrait_first_floorplan.rst
r021   f8ef17c     signoff    +52.4        0         +14.7 (FF)       0         0      3,748        r021_portrait_signoff.rst
r022   e7b4507     release    +52.4        0         +14.7 (FF)       0         0      3,748        r022_release_1_5.rst
r023   a76fc8d     place      +33.1        0         n/a              0         n/a    n/a          r023_w128_trial.rst
r024   909cf86     signoff    +80.6        0         +14.1 (FF)       0         0      4,165        r024_w128_first_pass.rst
r025   c5c6581     signoff    +63.2        0         +14.4 (FF)       0         0      4,152        r025_w128_signoff.rst
r026   65ea2c8     release    +63.2        0         +14.4 (FF)       0         0      4,152        r026_release_1_6.rst
r027   50db142     eco3       +70.4        0         +14.8 (FF)       0         0      3,786        r027_eco3.rst
r028   7ec76a1     signoff    +55.4        0         +13.9 (FF)       0         0      3,731        r028_portrait_1_5_1.rst
r029   7ec76a1     signoff    +46.2        0         +13.8 (FF)       0         0      4,142        r029_w128_1_6_1.rst
r030   6137579     release    +46.2        0         +13.8 (FF)       0         0      4,142        r030_release_1_4_1.rst
r031   6081c78     eco4       +68.1        0         +14.8 (FF)       0         0      3,786        r031_eco4.rst
r032   6081c78     signoff    +48.2        0         +14.7 (FF)       0         0      3,724        r032_portrait_1_5_2.rst
r033   6081c78     signoff    +66.1        0         +14.2 (FF)       0         0      4,167        r033_w128_1_6_2.rst
=====  ==========  =========  ===========  ========  ===============  ========  =====  ===========  =====================================
