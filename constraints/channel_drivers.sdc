# Channel port drivers

# The top drives every channel input, the clock included, from a BUFx4.
# These lines stay out of the SDC that the abstract's timing views are
# written from, because the view would count the driver into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
