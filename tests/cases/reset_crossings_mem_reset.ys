# Reset one core register of the register file from the mem reset
cd rbm_top
select -assert-count 1 u_rbm.u_registers.command_clear_TRELLIS_FF_Q
select -assert-count 1 w:mem_rst_n
connect -port u_rbm.u_registers.command_clear_TRELLIS_FF_Q LSR mem_rst_n
cd ..
