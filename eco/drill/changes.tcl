# in_ready held low for the two cycles after a frame's last symbol is taken (eco/drill/ttcm_input.v)
#
# last_taken is port_valid_q & port_symbol_q[13]. The gated ready replaces in_ready_q on the
# port and on the edge register's load condition. The input buffer's count keeps in_ready_q.

set valid_flop {u_input/port_valid_q$_DFF_PN0_}
set end_flop {u_input/port_symbol_q\[13\]$_DFF_PN0_}

# the copy of in_ready_q that reaches the port's buffer and the edge register's gate
set ready_net [pin_net [port_driver in_ready] A]
set ready_loads [net_loads $ready_net]

# port_valid_q already drives eight pins, the Liberty fanout limit. A spare buffer takes over its
# scan load, in_ready's SCD, and feeds the new gate, so the flop keeps eight loads.
set valid_net [pin_net $valid_flop Q]
set split_buffer [spare_cell buf near $valid_flop]
set valid_copy [new_net eco_port_valid_copy]
connect $split_buffer A $valid_net
connect $split_buffer X $valid_copy
rewire {u_input/in_ready$_DFF_PN0_} SCD $valid_copy

# end_clear_q <= ~last_taken
set last_nand [spare_cell nand near $valid_flop]
set clear_flop [spare_cell flop near $valid_flop]
set not_last [new_net eco_not_last_taken]
connect $last_nand A $valid_copy
connect $last_nand B [pin_net $end_flop Q]
connect $last_nand Y $not_last
connect $clear_flop D $not_last
connect $clear_flop CLK [tree_net $valid_flop CLK $clear_flop]
connect $clear_flop RESET_B [tree_net $valid_flop RESET_B $clear_flop]
set end_clear [new_net eco_end_clear_q]
connect $clear_flop Q $end_clear

# ready_out = in_ready_q & ~last_taken & end_clear_q, beside the port
set port_buffer [port_driver in_ready]
set ready_nand [spare_cell nand near $port_buffer]
set ready_inverter [spare_cell inv near $port_buffer]
set ready_mux [spare_cell mux near $port_buffer]
set ready_pair [new_net eco_ready_pair_n]
set ready_and [new_net eco_ready_pair]
set ready_out [new_net eco_ready_out]
connect $ready_nand A $ready_net
connect $ready_nand B $not_last
connect $ready_nand Y $ready_pair
connect $ready_inverter A $ready_pair
connect $ready_inverter Y $ready_and
connect $ready_mux S $end_clear
connect $ready_mux A1 $ready_and
connect $ready_mux X $ready_out

# the port and the edge register take the gated ready
foreach load $ready_loads {
    rewire {*}$load $ready_out
}
