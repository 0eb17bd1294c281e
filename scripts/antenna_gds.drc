# Antenna ratios on the GDS, macros' own metal and gates included (klayout -b -r)
#
# For each metal from li1 to met5, in the order of manufacture, a net is what the layers up to that metal join. Its
# side area on that metal (perimeter times the technology LEF's THICKNESS) over the gate area that it joins
# (poly over diffusion) must stay within the technology LEF's ANTENNADIFFSIDEAREARATIO, whose PWL takes the area of
# the source, drain and diode diffusion that the same layers join. A driver or diode thus counts only from the metal
# that joins it. Metal fill is left out (it joins no net); via areas are not judged here.
#
# usage: klayout -b -rd input=GDS -rd topcell=TOP -rd tlef=TECH.lef -rd report=OUT.txt [-rd threads=N]
#        -r scripts/antenna_gds.drc

source($input, $topcell)
deep
threads(($threads || '4').to_i)

# The technology LEF's thickness and side-area PWL of each routing layer
rules = {}
name = nil
File.read($tlef).each_line do |line|
  if line =~ /^\s*LAYER\s+(\S+)\s*$/
    name = $1
  elsif name && line =~ /^\s*END\s+#{Regexp.escape(name)}\s*$/
    name = nil
  elsif name && line =~ /^\s*THICKNESS\s+([\d.]+)\s*;/
    (rules[name] ||= {})[:thickness] = $1.to_f
  elsif name && line =~ /^\s*ANTENNADIFFSIDEAREARATIO\s+PWL\s*\((.*)\)\s*;/
    (rules[name] ||= {})[:pwl] = $1.scan(/\(\s*([\d.eE+-]+)\s+([\d.eE+-]+)\s*\)/).map { |x, y| [x.to_f, y.to_f] }
  end
end
metals = %w(li1 met1 met2 met3 met4 met5)
metals.each do |metal|
  rule = rules[metal]
  raise "antenna_gds: the technology LEF gives #{metal} no THICKNESS" unless rule && rule[:thickness]
  raise "antenna_gds: the technology LEF gives #{metal} no ANTENNADIFFSIDEAREARATIO PWL" unless rule[:pwl] && rule[:pwl].size >= 2
end

# The PWL as an expression of the joined diffusion area d, flat beyond its last point
def pwl_expression(points)
  expression = points[-1][1].to_s
  (points.size - 1).downto(1) do |i|
    x0, y0 = points[i - 1]
    x1, y1 = points[i]
    slope = x1 > x0 ? (y1 - y0) / (x1 - x0) : 0.0
    expression = "(d <= #{x1} ? #{y0} + (d - #{x0}) * #{slope} : #{expression})"
  end
  "(d <= #{points[0][0]} ? #{points[0][1]} : #{expression})"
end

diff = input(65, 20)
poly = input(66, 20)
licon = input(66, 44)
gate = poly & diff
junction = diff - poly
layer = {
  'li1' => input(67, 20) + input(67, 16), 'met1' => input(68, 20) + input(68, 16),
  'met2' => input(69, 20) + input(69, 16), 'met3' => input(70, 20) + input(70, 16),
  'met4' => input(71, 20) + input(71, 16), 'met5' => input(72, 20) + input(72, 16)
}
cut_below = {
  'li1' => licon, 'met1' => input(67, 44), 'met2' => input(68, 44), 'met3' => input(69, 44),
  'met4' => input(70, 44), 'met5' => input(71, 44)
}

connect(gate, poly)
connect(poly, licon)
connect(junction, licon)
below = nil
out = File.open($report, 'w')
out.puts "# antenna_gds: #{$input} (#{$topcell}), rules from #{$tlef}"
total = 0
metals.each do |metal|
  if below
    connect(layer[below], cut_below[metal])
    connect(cut_below[metal], layer[metal])
  else
    connect(licon, layer[metal])
  end
  below = metal
  rule = rules[metal]
  limit = pwl_expression(rule[:pwl])
  expression = "var d = area(j); var ratio = perimeter(m) * #{rule[:thickness]} / area; var limit = #{limit}; " \
               "skip(ratio <= limit); put('ratio', ratio); put('limit', limit); put('diff', d); put('gate', area)"
  result = evaluate_nets(gate, { 'm' => layer[metal], 'j' => junction }, expression)
  # The gates of one net carry the same figures: report each net once, at its first gate
  nets = {}
  result.data.each do |polygon|
    key = [polygon.property('ratio'), polygon.property('limit'), polygon.property('gate'), polygon.property('diff')]
    nets[key] ||= polygon.bbox.center
  end
  nets.sort_by { |key, _| -key[0] / key[1] }.each_with_index do |(key, centre), index|
    break if index >= 200
    out.puts format('violation %s at %.3f %.3f: side-area ratio %.0f against %.0f (gate %.4f um2, diffusion %.4f um2)',
                    metal, centre.x * 0.001, centre.y * 0.001, key[0], key[1], key[2], key[3])
  end
  out.puts "layer #{metal}: #{nets.size} nets over the limit"
  total += nets.size
end
out.puts "total: #{total} nets over the limit"
out.close
