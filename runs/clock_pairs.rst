Setup and hold by clock pair, run clean_4225436
===============================================

Every pair of clk_1g, clk_d2 and clk_d4 in functional mode, and scan_clk in shift mode, at SS and FF, on the final
database of run ``clean_4225436`` with signoff's parasitics of that run and 5% OCV. WNS and TNS are in ns, and a
pair's worst endpoint is named. The table is ``scripts/check_clock_pairs.py`` with the tied gate enables freed
(commit 5f4564c), run by hand on that database; inside the run's ``make signoff`` the script still read the
enables tied, which left clk_d2 without paths (``clean_4225436.rst``).

.. code-block:: text

   mode   corner check  launch    capture      WNS ns     TNS ns  failing  worst endpoint
   func   SS     setup  clk_1g    clk_1g        0.173      0.000        0  u_tap_select.g_flexo[0].data[0]_reg/D
   func   SS     setup  clk_1g    clk_d2        0.240      0.000        0  u_deskew.g_align[0].u_align.head_pointer[9]_reg/SI
   func   SS     setup  clk_1g    clk_d4        0.171      0.000        0  u_mgmt_port.u_counters.g_kind[5].g_channel[7].count[4]_reg/SI
   func   SS     setup  clk_d2    clk_1g        0.167      0.000        0  scan_out[5]
   func   SS     setup  clk_d2    clk_d2        0.040      0.000        0  u_deskew.g_align[1].u_align.read_pointer[13]_reg/D
   func   SS     setup  clk_d2    clk_d4        1.190      0.000        0  g_engine[0].u_delineator.u_pipe_gate.u_cell_t1101_gate3/ENA
   func   SS     setup  clk_d4    clk_1g        0.176      0.000        0  scan_out[6]
   func   SS     setup  clk_d4    clk_d2        0.144      0.000        0  g_engine[0].u_feed.entry_data[338]_reg/D
   func   SS     setup  clk_d4    clk_d4        0.655      0.000        0  u_descriptor_ram.u_macro/wd_in[16]
   func   SS     hold   clk_1g    clk_1g        0.029      0.000        0  u_tap_select.g_otu[5].u_select.entry[17]_reg/SI
   func   SS     hold   clk_1g    clk_d2        0.101      0.000        0  u_deskew.g_align[1].u_align.write_seen[13]_reg/D
   func   SS     hold   clk_1g    clk_d4        0.113      0.000        0  u_mgmt_port.slice_tags_q[16]_reg/D
   func   SS     hold   clk_d2    clk_1g        0.057      0.000        0  u_deskew.g_write[0].u_write.head_seen[3]_reg/D
   func   SS     hold   clk_d2    clk_d2        0.030      0.000        0  u_byte_order.slot_bytes[113]_reg/SI
   func   SS     hold   clk_d2    clk_d4        0.101      0.000        0  g_engine[1].u_delineator.channel1[0]_reg/D
   func   SS     hold   clk_d4    clk_1g        0.056      0.000        0  u_tap_select.g_flexo[6].u_select.entry[35]_reg/D
   func   SS     hold   clk_d4    clk_d2        0.110      0.000        0  u_byte_order.engine_used[16]_reg/D
   func   SS     hold   clk_d4    clk_d4        0.029      0.000        0  u_mgmt_port.u_counters.g_kind[0].g_channel[16].count[9]_reg/SI
   func   FF     setup  clk_1g    clk_1g        0.307      0.000        0  scan_out[1]
   func   FF     setup  clk_1g    clk_d2        0.329      0.000        0  u_deskew.g_align[0].u_align.head_pointer[9]_reg/SI
   func   FF     setup  clk_1g    clk_d4        0.305      0.000        0  g_engine[0].u_delineator.context3[62]_reg/SI
   func   FF     setup  clk_d2    clk_1g        0.305      0.000        0  scan_out[5]
   func   FF     setup  clk_d2    clk_d2        0.417      0.000        0  scan_lockup_10_2/D
   func   FF     setup  clk_d2    clk_d4        1.281      0.000        0  u_mgmt_port.u_counters.g_overrun[6].count[7]_reg/SI
   func   FF     setup  clk_d4    clk_1g        0.302      0.000        0  scan_out[6]
   func   FF     setup  clk_d4    clk_d2        0.946      0.000        0  g_engine[0].u_feed.entry_data[340]_reg/D
   func   FF     setup  clk_d4    clk_d4        1.638      0.000        0  u_mgmt_port.u_egress.frame_entries[2][50]_reg/D
   func   FF     hold   clk_1g    clk_1g        0.008      0.000        0  g_deskew[4].u_deskew_ram.u_macro/waddr_in[0]
   func   FF     hold   clk_1g    clk_d2        0.045      0.000        0  u_deskew.g_align[1].u_align.write_seen[25]_reg/D
   func   FF     hold   clk_1g    clk_d4        0.044      0.000        0  u_mgmt_port.u_counters.overrun_q[19]_reg/D
   func   FF     hold   clk_d2    clk_1g        0.020      0.000        0  u_deskew.g_write[3].u_write.head_seen[1]_reg/D
   func   FF     hold   clk_d2    clk_d2        0.007      0.000        0  g_deskew[2].u_deskew_ram.u_macro/raddr_in[5]
   func   FF     hold   clk_d2    clk_d4        0.046      0.000        0  g_engine[1].u_delineator.channel1[1]_reg/D
   func   FF     hold   clk_d4    clk_1g        0.017      0.000        0  u_tap_select.g_flexo[7].u_select.entry[32]_reg/D
   func   FF     hold   clk_d4    clk_d2        0.045      0.000        0  u_byte_order.g_emit[1].u_emit.rest[20]_reg/D
   func   FF     hold   clk_d4    clk_d4        0.006      0.000        0  g_engine[0].u_context_ram.u_macro/wd_in[43]
   shift  SS     setup  scan_clk  scan_clk      4.609      0.000        0  scan_out[1]
   shift  SS     hold   scan_clk  scan_clk      0.007      0.000        0  u_deskew.g_write[7].u_write.accumulated[3]_reg/SI
   shift  FF     setup  scan_clk  scan_clk      4.736      0.000        0  scan_out[1]
   shift  FF     hold   scan_clk  scan_clk      0.004      0.000        0  u_deskew.g_write[7].u_write.accumulated[3]_reg/SI
