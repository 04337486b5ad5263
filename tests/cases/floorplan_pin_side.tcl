# Settings with cluster 3 on the east edge, which check_floorplan must reject
dict set cluster_side 3 east
