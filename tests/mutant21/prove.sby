[options]
mode prove

[engines]
abc pdr

[script]
read_rtlil miter.il
hierarchy -top miter
clk2fflogic
setundef -zero -init
opt_clean

[files]
build/miter.il
