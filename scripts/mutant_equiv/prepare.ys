hierarchy -top dec_lane
proc
flatten

# sram pins as ports, read data as an input
expose -input w:u_store_even.u_macro.read_value w:u_store_odd.u_macro.read_value w:u_corr_ram.u_macro.read_value
expose w:u_store_even.u_macro.addr_in w:u_store_even.u_macro.write_strobe w:u_store_even.u_macro.write_word
expose w:u_store_odd.u_macro.addr_in w:u_store_odd.u_macro.write_strobe w:u_store_odd.u_macro.write_word
expose w:u_corr_ram.u_macro.addr_in w:u_corr_ram.u_macro.write_strobe w:u_corr_ram.u_macro.write_word
cd dec_lane
rename u_store_even.u_macro.read_value store_even_read_value
rename u_store_even.u_macro.addr_in store_even_addr
rename u_store_even.u_macro.write_strobe store_even_write_strobe
rename u_store_even.u_macro.write_word store_even_write_word
rename u_store_odd.u_macro.read_value store_odd_read_value
rename u_store_odd.u_macro.addr_in store_odd_addr
rename u_store_odd.u_macro.write_strobe store_odd_write_strobe
rename u_store_odd.u_macro.write_word store_odd_write_word
rename u_corr_ram.u_macro.read_value corr_ram_read_value
rename u_corr_ram.u_macro.addr_in corr_ram_addr
rename u_corr_ram.u_macro.write_strobe corr_ram_write_strobe
rename u_corr_ram.u_macro.write_word corr_ram_write_word
cd ..
opt_clean
opt_expr -mux_undef
opt_clean

# node array clock gate as an enable
formalff -declockgate
select -assert-none w:* %co1:+[CLK] c:* %i w:clk %co1:+[CLK] c:* %i %d
delete t:$dlatch %co1:+[Q] %co1 c:* %i
memory_map
opt_clean

# only registers and ports keep their names
rename -hide w:* x:* %d c:* %co1:+[Q] w:* %i %d
setattr -set init 1'0 w:lane_rst_n
check -assert
