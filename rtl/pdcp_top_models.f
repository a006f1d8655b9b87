-f rtl/pdcp_slice_models.f
rtl/sim_models/ICGx1_ASAP7_75t_R.sv
