# Partition configuration copies
# The four copies of each configuration field are identical, and synthesis
# merged them into one set of flops that drove all four partitions from one
# place, about 2 mm from the far partition's pins (run top-route-5). Their
# flops are kept apart, and placement puts each copy at its partition.
select -set copies lipari_clct/w:slice_min_layers_q lipari_clct/w:slice_tmpl_en_q %u %ci1 lipari_clct/c:* %i
select -assert-min 2 @copies
select -list @copies
setattr -set keep 1 @copies
