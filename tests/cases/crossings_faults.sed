# Faults planted in a copy of doc/clocks.rst for the negative run of the crossing check

# shrink the bound of the memory command FIFO from 8 ns to 0.3 ns
/^``u_command_fifo`` *core *mem /s/ 8 ns$/ 0.3 ns/

# shrink the read capture bound below its routed delay
/^``u_controller`` *capture *mem /s/ [0-9.]* ns$/ 0.4 ns/

# widen the read capture margin, so that even 0.4 ns is more than the PLL phases leave
s/next mem clock edge less 0\.6 ns/next mem clock edge less 7.0 ns/

# list a pulse synchronizer that the design does not have
/^``u_counter_pair`` /i\
``u_spare_pulse``            core         mem          Pulse      spare pulse                 5.8 ns

# leave 1 ns of the read clock period to storage, less than a LUT RAM read through its mux takes
s/register: at most one read clock period\./register: at most the read clock period less 7 ns./
