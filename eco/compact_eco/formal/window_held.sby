# Update window proof at the block from the memories' credit bounds

[tasks]
held
free

[options]
mode prove
timeout 1200

[engines]
abc --keep-going pdr

[script]
held: read_slang -DMPT_CACHE_DEPTH=6 --top haiphong_mpt cells.sv rtl/*.sv window_check.sv window_credit_check.sv
free: read_slang -DMPT_CACHE_DEPTH=6 --top haiphong_mpt cells.sv rtl/*.sv window_check.sv premise_check.sv
# Keep the window and credit checks, and let every x of the RTL take any value in every cycle
held: chformal -remove */t:$check */c:u_window_check.* %d */c:u_window_credit_check.* %d
free: chformal -remove */t:$check */c:u_window_check.* %d */c:u_premise_check.* %d
setundef -anyseq
cutpoint -blackbox
# Leave BIST's port hold and the table clear free
cutpoint haiphong_mpt/w:hold_ports haiphong_mpt/w:init_active haiphong_mpt/w:init_row
# Leave free the credits returned, which the credit checks bound, the
# lookups' reads, every address and the starved wires
cutpoint haiphong_mpt/w:credit_return haiphong_mpt/w:lookup_valid1 haiphong_mpt/w:starved haiphong_mpt/w:u_lookup_2.lk_ready
cutpoint haiphong_mpt/w:read0_addr haiphong_mpt/w:read1_addr haiphong_mpt/w:insert_addr
prep -top haiphong_mpt
# Drop the data path, which only the outputs read, and stop if a gated clock is left
delete -output
opt_clean
select -assert-none t:$dff w:clk %co:+[CLK] %d

[files]
cells.sv eco/formal/cells.sv
window_check.sv eco/compact_eco/formal/window_check.sv
window_credit_check.sv eco/compact_eco/formal/window_credit_check.sv
premise_check.sv eco/compact_eco/formal/premise_check.sv
rtl
