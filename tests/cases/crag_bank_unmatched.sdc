# --------------------------------------------------------------
# crag_bank_unmatched.sdc   Bank constraints naming a missing port
# --------------------------------------------------------------
source constraints/crag_bank/flow.sdc

# lookup_hint is no port of the bank
set_input_delay -clock clk -max 700 [get_ports lookup_hint]
