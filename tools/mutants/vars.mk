include tools/tools.mk
print-%:
	@echo '$($*)'
