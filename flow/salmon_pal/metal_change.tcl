# METAL-ONLY CHANGE
# The rehearsal's net of release 1.4's final database, built at ddf9448.
set metal_net net4476
