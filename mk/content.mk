# CONTENT STAMPS
# The checkout gets new file dates every session while build/ stays, so rules name a committed source
# by its stamp in build/content. A stamp holds the source's hash and is rewritten only when that changes.
CONTENT := $(BUILD)/content
content = $(addprefix $(CONTENT)/,$(1))

# Sources that differ from their stamps are found once, while the makefiles are read, so that make -n
# lists the stages behind them without rewriting any stamp.
CONTENT_CHANGED := $(shell [ -d $(CONTENT) ] && find $(CONTENT) -type f -exec cat {} + \
    | sha1sum --check --quiet 2>/dev/null | sed -n 's/: FAILED$$//p')

.PHONY: FORCE
.NOTINTERMEDIATE: $(CONTENT)/%

$(call content,$(CONTENT_CHANGED)): FORCE
	sha1sum $(patsubst $(CONTENT)/%,%,$@) > $@.new && mv $@.new $@

# A new stamp takes its source's date, so products made before the stamps existed are judged by date
# once. It is written under make -n and -t too, since that changes no verdict.
$(CONTENT)/%: | %
	+@mkdir -p $(@D) && sha1sum $* > $@.new && touch -r $* $@.new && mv $@.new $@
