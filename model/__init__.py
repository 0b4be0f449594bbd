# Cobh-RTM reference model
