# Request arming of the register file

# Take a request only once it has been seen low after a core reset
# armed_q sets while the core side is active and the synchronized request is
# low, and capture_q's D is gated with it. The register starts at the place
# of capture_q, whose logic it joins.
set capture [find_instance {u_reg_file.capture_q$*}]
set request_sync [find_instance {u_reg_file.u_request_sync.second_q$*}]
set host_active [find_instance {u_core_port_sync.second_q$*}]
set armed [add_register {u_reg_file.armed_q} $capture [$capture getLocation]]
set armed_q [pin_net $armed Q]
set request_low [add_cell request_low sg13g2_nor2b_1 \
  [list A [pin_net $request_sync Q] B_N [pin_net $host_active Q]] Y]
set armed_next [add_cell armed_next sg13g2_or2_1 [list A $armed_q B [output_net $request_low]] X]
[$armed findITerm D] connect [output_net $armed_next]
set capture_next [add_cell capture_next sg13g2_and2_1 [list A [pin_net $capture D] B $armed_q] X]
move_pin $capture D [output_net $capture_next]
