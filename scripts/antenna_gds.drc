# ============================================================================
# antenna_gds.drc
# Partial side-area antenna ratios on a merged GDS
# ============================================================================

# klayout -b -r scripts/antenna_gds.drc -rd input=GDS -rd topcell=TOP
#     -rd report=LYRDB [-rd threads=N] [-rd fraction=F]
#
# A net is reported when its ratio exceeds F times its limit (F is 1 by
# default), so that a smaller F shows the nets closest to the rule.
#
# The metal and the gates inside macros are read from their GDS, which the
# routers' check_antennas never sees. The nets are extracted again for each
# metal with the connections up to that metal alone, so a driver or a
# diode counts only once a metal at or below the one being judged joins it.

source($input, $topcell)
report("Antenna ratios on #{$topcell}", $report)
deep
threads(($threads || "4").to_i)
fraction = ($fraction || "1").to_f

# ----------------------------------------------------------------------------
# Layers (sky130 GDS numbers)
# ----------------------------------------------------------------------------

diff  = input(65, 20)
poly  = input(66, 20)
licon = input(66, 44)
li1   = input(67, 20)
mcon  = input(67, 44)
met1  = input(68, 20)
via1  = input(68, 44)
met2  = input(69, 20)
via2  = input(69, 44)
met3  = input(70, 20)
via3  = input(70, 44)
met4  = input(71, 20)
via4  = input(71, 44)
met5  = input(72, 20)

gate        = poly & diff
source_drain = diff - poly

# ----------------------------------------------------------------------------
# Rules of the technology LEF
# ----------------------------------------------------------------------------

# Each routing layer: its thickness in um and its ANTENNADIFFSIDEAREARATIO
# as points (diffusion area in um2, ratio), in the order of the process.
li1_points   = [[0, 75], [0.0125, 75], [0.0225, 85.125], [22.5, 10200]]
metal_points = [[0, 400], [0.0125, 400], [0.0225, 2609], [22.5, 11600]]
steps = [
  ["li1",  li1,  0.1,  li1_points,   [licon]],
  ["met1", met1, 0.35, metal_points, [mcon]],
  ["met2", met2, 0.35, metal_points, [via1]],
  ["met3", met3, 0.8,  metal_points, [via2]],
  ["met4", met4, 0.8,  metal_points, [via3]],
  ["met5", met5, 1.2,  metal_points, [via4]],
]

# The limit as a KLayout expression in the diffusion area d: linear
# between the points, the last value beyond them.
def limit_expression(points)
  text = points[-1][1].to_s
  (points.size - 1).downto(1) do |i|
    d0, r0 = points[i - 1]
    d1, r1 = points[i]
    slope = (r1 - r0).to_f / (d1 - d0)
    text = "(d <= #{d1} ? #{r0} + (d - #{d0}) * #{slope} : #{text})"
  end
  "(d <= #{points[0][0]} ? #{points[0][1]} : #{text})"
end

# ----------------------------------------------------------------------------
# Ratios, one metal at a time
# ----------------------------------------------------------------------------

connect(gate, poly)
connect(poly, licon)
connect(source_drain, licon)

previous = nil
steps.each do |name, metal, thickness, points, cuts|
  cuts.each do |cut|
    connect(previous, cut) if previous
    connect(cut, metal)
  end
  previous = metal

  limit = limit_expression(points)
  expression = "var d = area(sd); var s = perimeter(m) * #{thickness}; " +
               "var r = s / area; var l = #{limit}; " +
               "put('layer', '#{name}'); put('ratio', r); put('limit', l); " +
               "put('side_area', s); put('gate_area', area); put('diffusion_area', d); " +
               "skip(r <= l * #{fraction})"
  violations = evaluate_nets(gate, { "m" => metal, "sd" => source_drain }, expression)
  violations.output("#{name}", "#{name} side area over gate area above the technology LEF's limit")
  violations.forget
end
