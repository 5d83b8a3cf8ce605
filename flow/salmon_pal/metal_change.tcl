# METAL-ONLY CHANGE
set metal_net net4476
