# The estimator's product sum (u_multiplier_a, after its partial product registers) and its
# scale are mapped here, before the top is flattened. ABC maps the flat top as one network and
# relaxes every cone to the depth of its deepest one, so the generic mapping inside synth turned
# the sum's prefix adder into a ripple carry, and the final mapping kept it. Cells mapped here are
# library cells that the later ABC runs leave alone.
set arithmetic [list {est_multiplier$anticosti.u_est.u_multiplier_a/w:partial_*} %coe* \
  {est_scale$anticosti.u_est.u_scale} %u]

# carry-save tree and prefix adder
wreduce {*}$arithmetic
alumacc {*}$arithmetic
opt {*}$arithmetic
maccmap {*}$arithmetic
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v {*}$arithmetic
opt -fast {*}$arithmetic

# same script and library as the rest of the top
abc {*}$::abc_args {*}$arithmetic
