# Release 1.2 is a drop-in for release 1.1: every signal pin goes back to
# the place, layer and size that release 1.1 has (the table of the 150 MHz
# grade, made from release 1.0's final DEF, whose pins release 1.1 keeps).
source grade150/flow/lib/release_pins.tcl
set moved 0
foreach {name layer x y width height} [concat {*}$release_pins] {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
    incr moved
}
puts "pins: $moved signal pins placed as in release 1.1"
