# Give the usb_data[3] output register a clock enable and its other registers none
cd rbm_top
select -set output u_usb_data.g_bit?3?.u_output.g_bit?0?.g_clear.u_register
select -set others u_usb_data.g_bit?3?.u_input.g_bit?0?.g_clear.u_register u_usb_data.g_bit?3?.u_enable.g_bit?0?.g_set.u_register
select -assert-count 1 @output
select -assert-count 2 @others
setparam -set CEMUX "1" @others
connect -port u_usb_data.g_bit[3].u_output.g_bit[0].g_clear.u_register CE \u_usb_data.g_bit[3].u_enable.data
cd ..
