# Update burst premise at the block

[tasks]
depth6
depth8

[options]
mode prove
timeout 1200

[engines]
abc --keep-going pdr

[script]
depth6: read_slang -DMPT_CACHE_DEPTH=6 --top haiphong_mpt cells.sv rtl/*.sv premise_check.sv
depth8: read_slang -DMPT_CACHE_DEPTH=8 --top haiphong_mpt cells.sv rtl/*.sv premise_check.sv
# Keep only the premise checks, and let every x of the RTL take any value in every cycle
chformal -remove */t:$check */c:u_premise_check.* %d
setundef -anyseq
cutpoint -blackbox
# Leave BIST's port hold and the table clear free
cutpoint haiphong_mpt/w:hold_ports haiphong_mpt/w:init_active haiphong_mpt/w:init_row
# Leave free the credits returned, which the credit proof bounds, and the
# outputs of the logic that the two surviving mutants change
cutpoint haiphong_mpt/w:credit_return haiphong_mpt/w:starved haiphong_mpt/w:u_lookup_2.lk_ready
prep -top haiphong_mpt
# Drop the data path, which only the outputs read, and stop if a gated clock is left
delete -output
opt_clean
select -assert-none t:$dff w:clk %co:+[CLK] %d

[files]
cells.sv eco/formal/cells.sv
premise_check.sv eco/compact_eco/formal/premise_check.sv
rtl
