# Detailed routing runs with eight threads on its own CPUs when nothing else
# heavy runs; the other layout stages keep to PNR.
ROUTE_CPUS ?= 4-11
PNR_ROUTE := taskset -c $(ROUTE_CPUS) laypnr -threads 8 -no_splash -exit
