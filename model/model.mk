# model targets
