.PHONY: all metric sfa

all: metric sfa

metric:
	./run_trace.sh metric

sfa:
	./run_trace.sh sfa
