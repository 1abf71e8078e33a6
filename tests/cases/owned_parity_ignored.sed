# Bad design for +test=registers: a way counts as owned by the requesting socket even when its tag word has a parity
# error, so a valid way of that socket with a parity error is one of its own ways in the victim choice ('~parity_error'
# stuck at 1 in the owned flag, the mutant of u_way_2.owned drawn with seed 1; here in every way)
s/assign owned = word_valid & owner_match & ~parity_error;/assign owned = word_valid \& owner_match;/
