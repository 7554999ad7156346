# INPUT STAMPS
# A stage depends on its stamp, which stamp.sh rewrites only when the content of the
# listed files or the settings change.
quote = '$(subst ','\'',$(1))'
# $(call stamp,FILES,SETTINGS)
define stamp
	@sh flow/stamp.sh $@ $(1) -- $(call quote,$(2))
endef

.PHONY: FORCE
FORCE:

# TOOLS
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS = yosys -c
KLAYOUT = klayout -zz
