# Picture of the routed top for the documents

source flow/top_kit.tcl
read_top_checkpoint $::env(IN)

# cells, macros and signal wires; the grid and the fill would hide them at this scale
save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 700}] -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Shape Types/Pin Names} false} $::env(IMAGE)
