read_slang cells.sv ../../rtl/mcp_clock_mux.sv ../../rtl/mcp_clock_buffer.sv ../../rtl/mcp_clock_gate.sv ../../rtl/mcp_clock_root.sv --top mcp_clock_root
hierarchy -top mcp_clock_root
proc
flatten
opt_clean
setundef -zero -init
rename mcp_clock_root gold
copy gold gate
select -module gate
dump t:$mux a:src=*102.26*
select -clear
mutate -mode const1 -module gate -cell $procmux$23 -port \B -portbit 3
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt_clean
stat
write_rtlil build/miter.il
