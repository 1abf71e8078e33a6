# Removes the IR drop in mV from a sign-off report.json
s/"ir_drop_mv": {[^}]*}, //
