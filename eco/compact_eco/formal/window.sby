# Update window proof at the block

[tasks]
depth6
depth8

[options]
mode prove
timeout 1500

[engines]
abc --keep-going pdr

[script]
depth6: read_slang -DMPT_CACHE_DEPTH=6 --top haiphong_mpt cells.sv rtl/*.sv window_check.sv
depth8: read_slang -DMPT_CACHE_DEPTH=8 --top haiphong_mpt cells.sv rtl/*.sv window_check.sv
# Keep only the window checks, and let every x of the RTL take any value in every cycle
chformal -remove */t:$check */c:u_window_check.* %d
setundef -anyseq
cutpoint -blackbox
# Leave BIST's port hold and the table clear free
cutpoint haiphong_mpt/w:hold_ports haiphong_mpt/w:init_active haiphong_mpt/w:init_row
# Leave the lookups' reads, every address and the starved wires free. The
# memories keep their own credits.
cutpoint haiphong_mpt/w:lookup_valid1 haiphong_mpt/w:starved haiphong_mpt/w:u_lookup_2.lk_ready
cutpoint haiphong_mpt/w:read0_addr haiphong_mpt/w:read1_addr haiphong_mpt/w:insert_addr
prep -top haiphong_mpt
# Drop the data path, which only the outputs read, and stop if a gated clock is left
delete -output
opt_clean
select -assert-none t:$dff w:clk %co:+[CLK] %d
stat

[files]
cells.sv eco/formal/cells.sv
window_check.sv eco/compact_eco/formal/window_check.sv
rtl
