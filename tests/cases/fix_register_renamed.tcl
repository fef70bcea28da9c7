# Fix case: the delayed configuration reset has another name
# expect fix: expected one register u_cfg.u_reset_delay.stage2
# The fix finds the reset of irq_register's term by its register's name,
# and must stop when the name finds nothing.
set stage [lindex [dict get $::registers u_cfg.u_reset_delay.stage2] 0]
$stage rename u_cfg.u_reset_delay.stage_late
register_index
puts "renamed u_cfg.u_reset_delay.stage2 to u_cfg.u_reset_delay.stage_late"
