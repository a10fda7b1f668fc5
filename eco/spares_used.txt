# Spare cells used by later fixes, one name a line
#
# A spare named here is judged as a cell of the function: the spare check
# no longer holds its inputs tied and its outputs open, and the chain checks
# count it if it is a flip-flop. Release 1.3 uses none.
