run,stage,cells,registers,cell_area_um2,core_um,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,note
first_synthesis,synthesis,32115,4525,539911,,,,,,,,first synthesis of the complete RTL
first_layout,placement,32115,4525,663733,1584.48 x 2060.10,53.0,0.974,0.00,-0.314,0.096,,largest legalization move 813 um
meter_rewrite,placement,28186,4546,621040,1566.24 x 2037.42,52.9,0.885,0.00,-0.328,0.099,,largest legalization move 790 um
read_data_weight,placement,28186,4546,621904,1566.24 x 2037.42,52.9,1.044,0.00,-0.328,0.099,,repair cells join regions by extent; read data nets weighted
current_rtl,placement,28265,4547,618190,1566.24 x 2037.42,52.9,0.370,0.00,-0.303,0.095,,control unit changed; worst path FIFO read to res_data
