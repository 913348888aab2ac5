# ------------------------------------------------------------------------------
# cone_miter.abc : ABC proof of each output of a cone miter
# ------------------------------------------------------------------------------

# Every output is solved on its own, and a proved one becomes the constant 0
read_blif miter.blif
strash
&get -n
&sat -a -z -C 1000000
&w result.aig
