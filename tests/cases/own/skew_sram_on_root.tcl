# SRAM clock pin on the clock root

# Move one SRAM's clock pin from its channel buffer to the clk port's net
set block [ord::get_db_block]
set sram [$block findInst u_l1_0.u_sram_h0.u_ram]
set root [[$block findBTerm clk] getNet]
[$sram findITerm clk] disconnect
[$sram findITerm clk] connect $root
puts "Moved [$sram getName]/clk onto net [$root getName]"
