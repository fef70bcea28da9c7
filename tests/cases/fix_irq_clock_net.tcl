# Fix case: irq_register's D net is typed as a clock
# expect fix: 1 clock nets among the changed nets
# The fix moves irq_register's D onto its new term, so the old D net is
# among the changed nets, and the fix must hand no clock net to the router.
set net [[[register u_cfg.irq_register] findITerm D] getNet]
$net setSigType CLOCK
puts "changed the type of [$net getName] to CLOCK"
