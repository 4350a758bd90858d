name,figure,value
hiiaka_vcs,bench_completion_cycles,5
hiiaka_vcs,bench_payload_in_bytes_per_cycle,64
hiiaka_vcs,bench_payload_out_bytes_per_cycle,64
hiiaka_vcs,bench_pick_rate,1
hiiaka_vcs,bench_pick_to_flit_cycles,7
hiiaka_vcs,cell_area_um2,15960.4
hiiaka_vcs,core_area_um2,37432.1
hiiaka_vcs,die_area_um2,39499.7
hiiaka_vcs,excepted_endpoints,198
hiiaka_vcs,exceptions,12
hiiaka_vcs,hold_slack_ns,0.005026
hiiaka_vcs,max_delays_ns,1.25
hiiaka_vcs,period_ns,1.25
hiiaka_vcs,power_mw,81.4416
hiiaka_vcs,setup_slack_ns,0.005364
hiiaka_vcs,synth_cells,107354
hiiaka_vcs,timed_endpoints,72538
hiiaka_vcs,wire_length_um,826508
