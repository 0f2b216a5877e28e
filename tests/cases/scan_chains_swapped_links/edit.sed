# SCD of the two falling-edge tck flops swapped: the second takes the chain
# from the scan input and the first feeds itself
s/( u_core\.u_tap\.tdo_en\$_DFF_NN0_ SCD )/( u_core.u_tap.swapped SCD )/
s/( u_core\.u_tap\.tdo\$_DFF_NN0_ SCD )/( u_core.u_tap.tdo_en$_DFF_NN0_ SCD )/
s/( u_core\.u_tap\.swapped SCD )/( u_core.u_tap.tdo$_DFF_NN0_ SCD )/
