# Cells sized by hand on the routed block: instance and new master
set eco_sizes {}
