# session of the layout program for the per-corner extraction and its correlation (flow/extract.mk)
EXTRACT_THREADS ?= 4
EXTRACT_SESSION = $(PNR) -threads $(EXTRACT_THREADS) -exit -no_init
