name,figure,value
mcp,bench_egress_words_per_cycle,0.9615
mcp,bench_eof_latency_cycles,13.25
mcp,bench_narrow_bytes_per_word,6.651
mcp,bench_narrow_words_per_cycle,0.506
mcp,bench_one_word_frames_per_cycle,1
mcp,cell_area_um2,15745.6
mcp,core_area_um2,41493.5
mcp,die_area_um2,42396.3
mcp,excepted_endpoints,0
mcp,exceptions,6
mcp,hold_slack_ns,0.00405
mcp,period_ns,1
mcp,power_mw,66.5094
mcp,setup_slack_ns,0.017121
mcp,synth_cells,104254
mcp,timed_endpoints,68548
mcp,wire_length_um,858676
