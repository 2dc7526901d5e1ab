# Release 1.2 functional ECO of the slice

# The 1.1 slice loads a SEED write at once, even when the generator steps in the
# same cycle. After the patch the write waits one cycle in u_cfg.seed_defer when
# it meets a step, and the seed register and the generator load together:
#   seed_load = seed_defer | (seed_write & ~step), seed_defer' = seed_write & step
# In the 1.1 netlist, _24328_ drives ~seed_write (_03485_) into the two buffer
# trees that select the load of u_cfg.seed and u_decision.random_state, _24330_
# inverts it for the load select, and _25869_ drives the step (_04685_). The
# patch feeds those trees ~seed_load.

read_db $::env(ECO_START)
source [file join [file dirname [file normalize [info script]]] spares.tcl]
source $::env(FASTROUTE_TCL)

# Check the 1.1 structure that the patch rewires
eco_expect _24328_ sg13g2_nand2_1 Y _03485_
eco_expect fanout1239 sg13g2_buf_1 A _03485_
eco_expect fanout1241 sg13g2_buf_1 A _03485_
eco_expect _25869_ sg13g2_nor2_1 Y _04685_
eco_expect _24330_ sg13g2_inv_1 A net1235
eco_expect _24330_ sg13g2_inv_1 Y _03487_
eco_expect _25870_ sg13g2_nor2_1 A _04685_
eco_expect _25870_ sg13g2_nor2_1 B net1219
eco_expect _25869_ sg13g2_nor2_1 A {u_decision.plain\[7\]}
set seed_write_n [eco_net _03485_]
set step [eco_net _04685_]
if {[llength [$seed_write_n getITerms]] != 3} {
  eco_fail "_03485_ has [llength [$seed_write_n getITerms]] pins, not 3"
}

global_route -start_incremental

# Take the spares beside the seed-write decode
lassign [eco_center [eco_inst _24328_]] x y
set defer_mux [eco_take mux2 $x $y]
set free_nor [eco_take nor2 $x $y]
set load_gate [eco_take a21oi $x $y]
set defer_flop [eco_take dfrbp $x $y]

# seed_defer' = seed_write & step: the mux passes the step unless ~seed_write selects the tied-low input
set defer_next [eco_new_net eco_seed_defer_next]
eco_connect $defer_mux S $seed_write_n
eco_connect $defer_mux A0 $step
eco_tie $defer_mux A1
eco_connect $defer_mux X $defer_next

# The flop keeps the RTL register's name on its output net, on a clock leaf and reset net with room
lassign [eco_center $defer_flop] flop_x flop_y
set seed_defer [eco_new_net u_cfg.seed_defer]
eco_connect $defer_flop D $defer_next
eco_connect $defer_flop CLK [eco_leaf_net CLK $flop_x $flop_y {}]
eco_connect $defer_flop RESET_B [eco_leaf_net RESET_B $flop_x $flop_y {}]
eco_connect $defer_flop Q $seed_defer

# seed_write & ~step from the a21oi with ~seed_write on both AND inputs, then ~seed_load from the nor2_2
set write_free [eco_new_net eco_seed_write_free]
set load_n [eco_new_net eco_seed_load_n]
eco_connect $load_gate A1 $seed_write_n
eco_connect $load_gate A2 $seed_write_n
eco_connect $load_gate B1 $step
eco_connect $load_gate Y $write_free
eco_connect $free_nor A $write_free
eco_connect $free_nor B $seed_defer
eco_connect $free_nor Y $load_n

# Feed both load-select trees from ~seed_load
eco_connect [eco_inst fanout1239] A $load_n
eco_connect [eco_inst fanout1241] A $load_n

# Shorten the hold select, which the two new stages pushed 0.37 ns past setup at the slow corner:
# the seed_load inverter takes ~seed_load ahead of two buffers, and the hold nor2 takes seed_load
# ahead of two more. Both trees keep their other loads.
eco_connect [eco_inst _24330_] A $load_n
eco_connect [eco_inst _25870_] B [eco_net _03487_]

# Route the changed nets and check them
eco_route $::env(ECO_REPORTS)
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log
global_connect
eco_summary
write_db $::env(ECO_OUT)
puts "ECO: wrote $::env(ECO_OUT)"
