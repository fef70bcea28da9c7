# Unclocked register for the flow check
# expect clocked

set block [ord::get_db_block]

# Leave a spare flop's clock pin open. Its output drives nothing, so no
# endpoint behind it goes unconstrained and only the clock check sees it.
[[$block findInst spare_00_flop] findITerm CLK] disconnect
