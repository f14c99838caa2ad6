# TopMetal2 beside a wide line, the kit's rule TM2.bR as its design rules state it: where at
# least one of two TopMetal2 lines is wider than 5.0 um and they run side by side for more than
# 50.0 um, they stand at least 5.0 um apart (not checked inside IND regions).
#
# The kit's deck derives the wide lines from TopMetal2 itself and measures the separation with
# KLayout's default shielding, under which every wide line shields the gap in front of its own
# copy, so that the deck reports no pair of lines at all: two 8 um lines 3 um apart over 200 um
# pass it. This check measures the same separation with shielding off (transparent), which is
# the one change; the limits are the kit's own, read from its rule table.
#
# klayout -b -r topmetal2_wide_space.drc -rd input=GDS -rd topcell=NAME -rd report=LYRDB
#   -rd rules=sg13g2_tech_default.json
#   [-rd min_wide=N]
# It prints 'topmetal2_wide_space PAIRS N' and ends with an error where a setting, the top cell
# or the rule table is missing, or where it finds fewer than min_wide wide lines (a chip's core
# ring and stripes are wide lines, so that a layer read wrongly can't pass as clean).

require 'json'

[$input, $topcell, $report, $rules].each_with_index do |value, i|
  raise "topmetal2_wide_space: setting #{%w[input topcell report rules][i]} is missing" if value.to_s.empty?
end
raise "topmetal2_wide_space: no file #{$input}" unless File.file?($input)
rules = JSON.parse(File.read($rules))["drc_rules"] rescue nil
raise "topmetal2_wide_space: no drc_rules table in #{$rules}" unless rules
space = rules.fetch("TM2_bR").to_f
width = rules.fetch("TM2_bR_w").to_f
run = rules.fetch("TM2_bR_cr").to_f

source($input, $topcell)
raise "topmetal2_wide_space: top cell #{$topcell} not in #{$input}" unless source.layout.cell($topcell)
report("TopMetal2 beside a wide line (TM2.bR, shielding off)", $report)
deep

topmetal2 = input(134, 0)
inductor = input(27, 0)
lines = topmetal2.not(inductor)
wide = lines.sized(-(width / 2).um).sized((width / 2).um)
wide_count = wide.count
puts "topmetal2_wide_space lines #{lines.count} wide #{wide_count}"
raise "topmetal2_wide_space: #{wide_count} wide lines, fewer than #{$min_wide}" if wide_count < $min_wide.to_i
pairs = lines.sep(wide, space.um, transparent, projection_limits((run + 0.001).um, nil))
pairs.output("TM2.bR", "TopMetal2 space #{space} um beside a line wider than #{width} um over more than #{run} um")
puts "topmetal2_wide_space TM2.bR space #{space} width #{width} run #{run}"
puts "topmetal2_wide_space PAIRS #{pairs.count}"
dbu = source.layout.dbu
shown = 0
pairs.data.each do |pair|
  break if shown >= 20
  shown += 1
  centre = pair.bbox.to_dtype(dbu).center
  puts "topmetal2_wide_space pair at (#{'%.2f' % centre.x}, #{'%.2f' % centre.y})"
end
