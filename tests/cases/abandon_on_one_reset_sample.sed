# Bad design for tb/run_crossing_delays.sh: the rule of rtl/drt_apb.v before the mend, which abandons an access
# on one core_reset_seen value from the second cycle after the request rose
s/^    wire access_abandoned = apb_request & request_settled & ~ack_seen & core_reset_held;$/    wire access_abandoned = apb_request \& ~request_rising \& ~ack_seen \& core_reset_seen;/
