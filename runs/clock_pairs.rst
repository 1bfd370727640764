Setup and hold by clock pair, run clean_d44783c
===============================================

Every pair of clk_1g, clk_d2 and clk_d4 in functional mode, and scan_clk in shift mode, at SS and FF, on the final
database of run ``clean_d44783c`` with signoff's parasitics of that run and 5% OCV. WNS and TNS are in ns, and a
pair's worst endpoint is named. The table is the report of ``scripts/check_clock_pairs.py`` inside that run's
``make signoff`` (CLOCK PAIRS PASS), copied here without its first line, which names the run's own paths.

.. code-block:: text

   mode   corner check  launch    capture      WNS ns     TNS ns  failing  worst endpoint
   func   SS     setup  clk_1g    clk_1g        0.175      0.000        0  u_tap_select.g_flexo[0].data[0]_reg/D
   func   SS     setup  clk_1g    clk_d2        0.230      0.000        0  u_deskew.g_align[0].u_align.head_pointer[9]_reg/SI
   func   SS     setup  clk_1g    clk_d4        0.138      0.000        0  g_engine[1].u_delineator.context3[62]_reg/SI
   func   SS     setup  clk_d2    clk_1g        0.169      0.000        0  scan_out[5]
   func   SS     setup  clk_d2    clk_d2        0.048      0.000        0  u_deskew.g_align[1].u_align.read_pointer[13]_reg/D
   func   SS     setup  clk_d2    clk_d4        1.162      0.000        0  u_mgmt_port.u_counters.g_overrun[6].count[7]_reg/SI
   func   SS     setup  clk_d4    clk_1g        0.155      0.000        0  scan_out[6]
   func   SS     setup  clk_d4    clk_d2        0.143      0.000        0  g_engine[0].u_feed.entry_data[338]_reg/D
   func   SS     setup  clk_d4    clk_d4        0.673      0.000        0  u_descriptor_ram.u_macro/wd_in[16]
   func   SS     hold   clk_1g    clk_1g        0.018      0.000        0  u_deskew.g_write[7].u_write.head_seen[0]_reg/SI
   func   SS     hold   clk_1g    clk_d2        0.087      0.000        0  u_deskew.g_align[0].u_align.write_seen[13]_reg/D
   func   SS     hold   clk_1g    clk_d4        0.111      0.000        0  u_queue_manager.g_channel[26].head_descriptor[22]_reg/SI
   func   SS     hold   clk_d2    clk_1g        0.048      0.000        0  u_deskew.g_write[5].u_write.head_seen[13]_reg/D
   func   SS     hold   clk_d2    clk_d2        0.012      0.000        0  g_engine[1].u_feed.entry_data[170]_reg/SI
   func   SS     hold   clk_d2    clk_d4        0.116      0.000        0  g_engine[0].u_delineator.count1[0]_reg/D
   func   SS     hold   clk_d4    clk_1g        0.070      0.000        0  u_reset.ingress_1g_reg/D
   func   SS     hold   clk_d4    clk_d2        0.093      0.000        0  u_reset.reset_align_reg/D
   func   SS     hold   clk_d4    clk_d4        0.022      0.000        0  u_mgmt_port.u_counters.frame_zero[4][3]_reg/SI
   func   FF     setup  clk_1g    clk_1g        0.307      0.000        0  scan_out[1]
   func   FF     setup  clk_1g    clk_d2        0.328      0.000        0  u_deskew.g_align[0].u_align.head_pointer[9]_reg/SI
   func   FF     setup  clk_1g    clk_d4        0.309      0.000        0  g_engine[1].u_delineator.context3[62]_reg/SI
   func   FF     setup  clk_d2    clk_1g        0.306      0.000        0  scan_out[5]
   func   FF     setup  clk_d2    clk_d2        0.415      0.000        0  scan_lockup_10_2/D
   func   FF     setup  clk_d2    clk_d4        1.273      0.000        0  u_mgmt_port.u_counters.g_overrun[6].count[7]_reg/SI
   func   FF     setup  clk_d4    clk_1g        0.287      0.000        0  scan_out[6]
   func   FF     setup  clk_d4    clk_d2        0.957      0.000        0  g_engine[0].u_feed.entry_data[337]_reg/D
   func   FF     setup  clk_d4    clk_d4        1.641      0.000        0  u_mgmt_port.u_egress.frame_entries[2][50]_reg/D
   func   FF     hold   clk_1g    clk_1g        0.007      0.000        0  u_deskew.g_write[0].u_write.accumulated[2]_reg/SI
   func   FF     hold   clk_1g    clk_d2        0.044      0.000        0  u_deskew.g_align[0].u_align.write_seen[13]_reg/D
   func   FF     hold   clk_1g    clk_d4        0.047      0.000        0  u_mgmt_port.u_counters.overrun_q[4]_reg/D
   func   FF     hold   clk_d2    clk_1g        0.023      0.000        0  u_deskew.g_write[5].u_write.head_seen[13]_reg/D
   func   FF     hold   clk_d2    clk_d2        0.005      0.000        0  g_engine[1].u_feed.entry_data[170]_reg/SI
   func   FF     hold   clk_d2    clk_d4        0.051      0.000        0  g_engine[0].u_delineator.count1[0]_reg/D
   func   FF     hold   clk_d4    clk_1g        0.034      0.000        0  u_tap_select.g_flexo[6].u_select.entry[35]_reg/D
   func   FF     hold   clk_d4    clk_d2        0.043      0.000        0  g_deskew[1].u_deskew_ram.u_macro/ren_in
   func   FF     hold   clk_d4    clk_d4        0.004      0.000        0  g_engine[0].u_context_ram.u_macro/addr_in[2]
   shift  SS     setup  scan_clk  scan_clk      4.611      0.000        0  scan_out[1]
   shift  SS     hold   scan_clk  scan_clk      0.018      0.000        0  u_deskew.g_write[7].u_write.head_seen[0]_reg/SI
   shift  FF     setup  scan_clk  scan_clk      4.737      0.000        0  scan_out[1]
   shift  FF     hold   scan_clk  scan_clk      0.007      0.000        0  u_deskew.g_write[0].u_write.accumulated[2]_reg/SI
