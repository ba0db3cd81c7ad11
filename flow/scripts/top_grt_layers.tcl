# Top global route layers

# Lower the clock layers' adjustment from the platform's 25%, because the global router's layer assignment
# overflowed M6 (40) and M7 (96) in signoff_run19, and stopped, with both layers under 18% used over the die.
# The clock nets above the leaves are held to these layers with a double-spacing rule.
set_global_routing_layer_adjustment M6-M7 0.10
