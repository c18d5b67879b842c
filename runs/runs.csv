run,id,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,lanes,commit
trial_placement,trial-1,place,0.022,0.000,0.015,,,8380.3,57070,4,9f5a409
backend_trial,trial-2,final,0.070,0.000,0.010,36,0,8653.9,59421,4,ab3aa56
backend_trial,trial-3,final,0.073,0.000,0.010,,0,8589.7,58580,4,58bd9fe
layer_adjustments,cut-none,route,0.020,0.000,0.005,0,0,8562.8,58775,4,58bd9fe
layer_adjustments,cut-by-layer,route,0.022,0.000,0.006,8,0,8562.8,58775,4,58bd9fe
layer_adjustments,cut-0.30,route,0.022,0.000,0.005,3,0,8562.8,58775,4,58bd9fe
backend_full,full-1,final,0.062,0.000,0.010,8,0,8596.5,59064,4,58bd9fe
backend_full,full-1-eco,eco,0.048,0.000,0.015,,0,8634.4,59577,4,1e734a2
backend_full,full-2,final,0.074,0.000,0.010,3,0,8614.5,59051,4,94360f3
signoff_final,final-3,final,0.067,0.000,0.009,,0,8873.8,60514,4,2378cd9
signoff_final,final-3-eco,eco,0.038,0.000,0.013,,0,8905.7,60905,4,2378cd9
scan_enable_slew,final-4,final,0.028,0.000,0.010,,0,8878.6,60539,4,2378cd9
extension_rtl,ext-0,detail_route,0.042,0.000,0.010,,0,9840.2,67851,4,bba6a2f
extension_rtl,ext-1,detail_route,0.040,0.000,0.007,,0,11045.0,75585,4,609ae07
signoff_freeze,freeze-1,final,0.056,0.000,0.011,,0,11069.3,75792,4,609ae07
repeatable_flow,final-A,final,0.039,0.000,0.011,,0,11069.8,75900,4,d142a48
signoff_release,release-1,final,0.055,0.000,0.011,,0,11069.8,75900,4,b738e9e
grade_1ghz_start,release-1-at-1ghz,final,-0.121,-45.880,0.011,0,0,11069.8,75900,4,b738e9e
grade_1ghz_closure,1ghz-0,final,0.047,0.000,0.011,0,0,11255.0,78473,4,ea6b0a3
grade_1ghz_closure,1ghz-1,final,0.038,0.000,0.010,0,0,11342.0,78793,4,ea6b0a3
grade_1ghz_closure,1ghz-2,detail_route,0.033,0.000,0.010,0,0,11315.9,79200,4,b3dae9f
grade_1ghz_closure,1ghz-3,final,0.048,0.000,0.010,0,0,11305.1,79159,4,43b21e3
grade_1ghz_closure,1ghz-4,final,0.061,0.000,0.009,0,0,11370.1,79257,4,039e3a8
signoff_release_1_1,release-1.1,final,0.061,0.000,0.009,0,0,11370.1,79257,4,7d379d4
release_1_2_base,base-1.2,final,0.041,0.000,0.009,0,0,11477.1,80008,4,bb82b5d
eco1_layout,eco1-1,final,0.041,0.000,0.009,0,0,11477.1,80008,4,8a8f66d
signoff_release_1_2,release-1.2,final,0.041,0.000,0.009,0,0,11477.1,80008,4,3ae6dc3
floorplan_2_0,fp-a,detail_route,0.043,0.000,0.009,0,0,11392.8,78583,4,8c905cb
floorplan_2_0,fp-b,detail_route,0.040,0.000,0.008,0,0,11396.2,79303,4,8c905cb
floorplan_2_0,fp-c,detail_route,0.050,0.000,0.010,0,0,11380.0,79083,4,8c905cb
signoff_release_2_0,release-2.0,final,0.050,0.000,0.010,0,0,11380.0,79083,4,4092b3f
power_2_1,g1,final,0.040,0.000,0.009,0,0,11403.3,79379,4,2fedff0
power_2_1,g2,final,0.029,0.000,0.006,0,0,11396.3,80081,4,2fedff0
power_2_1,g4,final,0.041,0.000,0.009,0,0,10421.0,69187,4,1e00a76
signoff_release_2_1,release-2.1,final,0.035,0.000,0.009,0,0,10509.8,70257,4,8bf5ba7
grade_1100mhz_closure,t1,final,0.043,0.000,0.008,0,0,10641.3,71923,4,f3fbf91
grade_1100mhz_closure,c1,final,0.026,0.000,0.009,0,0,10622.6,71800,4,f3fbf91
signoff_release_2_2,release-2.2,final,0.043,0.000,0.008,0,0,10641.3,71923,4,9fe14f9
signoff_release_2_3,release-2.3,final,0.040,0.000,0.004,0,0,10523.9,70791,4,5d4d422
