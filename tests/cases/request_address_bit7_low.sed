# Mutant that survived the sign-off bench (seed 2 on the RTL of 3f1ec20): bit 7 of the held request's word address stuck at 0
s/^            apb_request_address <= apb_paddr\[11:2\];$/            apb_request_address <= apb_paddr[11:2] \& 10'h37F;/
