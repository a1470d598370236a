# Rhodizite-MCF build

.PHONY: all
all: place

-include tools/*.mk
-include flow/*.mk
