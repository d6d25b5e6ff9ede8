# Bad input for the trial's judgement: the second spare inverter moves one
# site to the right after the edit, so a base layer changes. The trial must
# fail on it.
set moved [$block findInst ${trial_group}_inv_2]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + round(0.054 * $dbu)}] $y
puts "case: moved [$moved getName] by one site"
