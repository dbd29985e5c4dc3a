source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's file gives 2 ohm a cut, which the flow stores in the technology and its
# extraction then reads. The technology LEF, which sign-off's extraction takes, gives 20.
foreach {via resistance} {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3} {
  set_layer_rc -via $via -resistance $resistance
}
