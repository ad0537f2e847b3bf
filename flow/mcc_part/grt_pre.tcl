# Global routing capacity

# Nets between the bank channels and the middle cross the banks on M6 alone,
# where the platform's 25% reserve leaves edges one track short although the
# tracks are free, so M6 keeps more of them
set_global_routing_layer_adjustment M6 0.1
