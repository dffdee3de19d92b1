Runs
====

Each row is one run of the flow, with the stage it reached and its figures at that stage. Timing is at the
slow corner with the func SDC, OCV derates and uncertainty. Before the clock tree it uses ideal clocks,
and hold is then not meaningful. Area is the standard-cell area without taps and macros. Records of the
runs that decided something are beside this file.

=====  =========  ====================  ========  ========  ========  ==========  =======  ==========  ======================
Run    Level      Stage reached         WNS (ps)  TNS (ps)  Hold      Overflow    DRC      Area (um2)  Record
=====  =========  ====================  ========  ========  ========  ==========  =======  ==========  ======================
001    dprx_lane  synthesis             +199.1    0         -14.0     n/a         n/a      2,343.1     :doc:`001_first_synthesis`
001    dprx       synthesis             +143.0    0         -14.0     n/a         n/a      1,191.5     :doc:`001_first_synthesis`
002    dprx_lane  detailed placement    +51.3     0         ideal     0           n/a      2,413.7     :doc:`002_lane_placement`
003    dprx       detailed placement    +43.8     0         ideal     12,463      n/a      1,330.9     :doc:`003_top_placement`
004    dprx_lane  detailed placement    +76.1     0         ideal     0           n/a      2,417.3     :doc:`004_ci_build`
004    dprx       detailed placement    +20.0     0         ideal     12,688      n/a      1,345.0     :doc:`004_ci_build`
005    dprx       placement trials      +47.6     0         ideal     2           n/a      n/a         :doc:`005_top_route_trials`
006    dprx       detailed placement    +12.7     0         ideal     0           n/a      n/a         :doc:`006_top_route`
007    dprx_lane  sign-off              +56.8     0         +6.9      0           0        2,712.5     :doc:`007_lane_signoff`
008    dprx       sign-off              +6.4      0         -1.6      0           0        1,572       :doc:`008_top_signoff`
009    dprx_lane  sign-off              +12.8     0         +13.9     0           0        2,866.9     :doc:`009_lane_signoff`
010    dprx       global route (stop)   -798.2    -47,615   -339.6    0           n/a      n/a         :doc:`010_top_columns`
011    dprx_lane  ECO sign-off          +84.8     0         +14.1     n/a         0        2,866.9     :doc:`011_lane_kit_update`
012    dprx       global route          -1,259.5  -71,304   -340.8    0           n/a      n/a         :doc:`012_top_route`
013    dprx_lane  release sign-off      +12.8     0         +13.9     0           0        2,866.9     :doc:`013_release`
013    dprx_lane  ECO release sign-off  +84.8     0         +14.1     n/a         0        2,866.9     :doc:`013_release`
013    dprx       release (not routed)  n/a       n/a       n/a       n/a         n/a      n/a         :doc:`013_release`
014    dprx       first route pass      -178.5    -2,197    +11.1     0           29,512   2,070       :doc:`014_top_clock_route`
015    dprx       two route passes      -21.2     -34       +11.2     0           4,063    2,039       :doc:`015_top_grid_route`
016    dprx_lane  sign-off (rebuilt)    +12.8     0         +13.9     0           0        2,866.9     :doc:`016_top_span_route`
016    dprx       two route passes      -62.5     -384      -3.8      0           5,307    2,059       :doc:`016_top_span_route`
017    dprx       sign-off (9 passes)   -59.8     -364      +15.7     0           537      2,039.8     :doc:`017_top_bank_blocks`
017    dprx       ECO sign-off          -3.3      -6        +15.6     n/a         398      2,039.8     :doc:`017_top_bank_blocks`
018    dprx       sign-off (repaired)   +14.4     0         +10.6     0           0        2,008.1     :doc:`018_top_output_fences`
018    dprx       ECO sign-off          -3.1      -5        +7.8      n/a         0        2,009.5     :doc:`018_top_output_fences`
019    dprx       sign-off (margin 40)  +46.1     0         +9.6      0           0        2,008.2     :doc:`019_top_repair_margin`
019    dprx       ECO sign-off          +24.1     0         +9.2      n/a         0        2,009.5     :doc:`019_top_repair_margin`
020    dprx_lane  release sign-off      +12.8     0         +13.9     0           0        2,866.9     :doc:`020_clean_signoff`
020    dprx_lane  ECO release sign-off  +84.8     0         +14.1     n/a         0        2,866.9     :doc:`020_clean_signoff`
020    dprx       release sign-off      +46.1     0         +9.6      0           0        2,008.2     :doc:`020_clean_signoff`
020    dprx       ECO release sign-off  +24.1     0         +9.2      n/a         0        2,009.5     :doc:`020_clean_signoff`
021    dprx_lane  release sign-off      +12.8     0         +13.9     0           0        2,866.9     :doc:`021_pacer_lag`
021    dprx_lane  ECO release sign-off  +84.8     0         +14.1     n/a         0        2,866.9     :doc:`021_pacer_lag`
021    dprx       sign-off (pacer)      +17.9     0         +8.8      0           0        2,044.7     :doc:`021_pacer_lag`
021    dprx       release sign-off      +17.9     0         +8.8      0           0        2,044.7     :doc:`021_pacer_lag`
021    dprx       ECO sign-off (slew)   +8.2      0         +13.6     n/a         0        2,045.5     :doc:`021_pacer_lag`
021    dprx       ECO sign-off (sized)  +8.1      0         +13.7     n/a         0        2,045.5     :doc:`021_pacer_lag`
022    dprx_lane  sign-off (make)       +12.8     0         +13.9     0           0        2,866.9     :doc:`022_clean_signoff`
022    dprx_lane  ECO sign-off (make)   +84.8     0         +14.1     n/a         0        2,866.9     :doc:`022_clean_signoff`
022    dprx       sign-off (make)       +17.9     0         +8.8      0           0        2,044.7     :doc:`022_clean_signoff`
022    dprx       ECO sign-off (make)   +8.1      0         +13.7     n/a         0        2,045.5     :doc:`022_clean_signoff`
022    dprx_lane  release sign-off      +12.8     0         +13.9     0           0        2,866.9     :doc:`022_clean_signoff`
022    dprx_lane  ECO release sign-off  +84.8     0         +14.1     n/a         0        2,866.9     :doc:`022_clean_signoff`
022    dprx       release sign-off      +17.9     0         +8.8      0           0        2,044.7     :doc:`022_clean_signoff`
022    dprx       ECO release sign-off  +8.1      0         +13.7     n/a         0        2,045.5     :doc:`022_clean_signoff`
023    dprx       sign-off (levels)     +25.3     0         +11.2     0           0        2,038.8     :doc:`023_receiver_mends`
023    dprx       ECO sign-off, frozen  +10.2     0         +11.7     n/a         0        2,040.6     :doc:`023_receiver_mends`
023    dprx_lane  sign-off (make)       +6.2      0         +18.1     0           0        2,865.7     :doc:`023_receiver_mends`
023    dprx_lane  ECO sign-off (make)   +76.9     0         +18.4     n/a         0        2,865.7     :doc:`023_receiver_mends`
023    dprx       sign-off (make)       +25.3     0         +11.2     0           0        2,038.8     :doc:`023_receiver_mends`
023    dprx       ECO sign-off (make)   +12.4     0         +11.9     n/a         0        2,040.5     :doc:`023_receiver_mends`
023    dprx_lane  release sign-off      +6.2      0         +18.1     0           0        2,865.7     :doc:`023_receiver_mends`
023    dprx_lane  ECO release sign-off  +76.9     0         +18.4     n/a         0        2,865.7     :doc:`023_receiver_mends`
023    dprx       release sign-off      +25.3     0         +11.2     0           0        2,038.8     :doc:`023_receiver_mends`
023    dprx       ECO release sign-off  +12.4     0         +11.9     n/a         0        2,040.5     :doc:`023_receiver_mends`
=====  =========  ====================  ========  ========  ========  ==========  =======  ==========  ======================
