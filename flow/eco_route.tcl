# Metal-only ECO, routing step: in a scratch copy where every other net is
# special wiring, and so a fixed obstacle, the changed nets are routed on li1
# to met3, which leaves met4, via3, met5 and via4 as they are. The base's
# met1 runs over many spare outputs, and li1 lets the router reach a pin
# from the side.

foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(SCRATCH_DEF)

set_routing_layers -signal li1-met3
set_global_routing_layer_adjustment li1-met3 0.2
global_route -verbose

detailed_route -verbose 1 -droute_end_iter 12 \
  -output_drc $::env(DRC_REPORT)

write_def $::env(ROUTED_DEF)
