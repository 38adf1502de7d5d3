# ----------------------------------------------------------------------------
# shut_pins.tsv : pins a branch cannot reach with their net held
# ----------------------------------------------------------------------------
# With the net's own wiring and its neighbours held as fixed metal, the
# router finds no access point on some of these pins (DRT-0073) and leaves
# an M2 end-of-line fault against a held neighbour at the others. A branch
# goes to the next nearest pin of its net instead.
pin	net	fault
_084298_/A2	_015291_	no access point
eco1__060612_/B1	eco1__015408_	no access point
_084335_/B2	_039380_	end of line to _015317_ on M2
eco1__060609_/B1	eco1__015408_	end of line to _039390_ and eco1__000030_ on M2
eco1__060615_/B1	eco1__015408_	no access point
_084329_/B2	_039380_	end of line to _000132_ on M2
