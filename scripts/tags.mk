# Release tags from the table of releases, for a clone that came without them
# A tag on another commit, or a commit missing from the clone, fails its own row only, so that every row
# is reported before make stops.
RELEASE_TABLE := releases.tsv

.PHONY: tags
tags:
	@[ -f $(RELEASE_TABLE) ] || { echo "tags: no $(RELEASE_TABLE)"; exit 1; }; \
	git rev-parse --git-dir > /dev/null || exit 1; \
	header=$$(printf 'tag\tcommit\trelease\tmessage'); \
	failed=""; made=0; kept=0; number=0; \
	while IFS= read -r row || [ -n "$$row" ]; do \
	  number=$$((number + 1)); \
	  where="$(RELEASE_TABLE):$$number"; \
	  if [ $$number -eq 1 ]; then \
	    if [ "$$row" != "$$header" ]; then \
	      echo "tags: $$where: the header must be tag, commit, release and message, separated by tabs"; \
	      failed="$$failed header"; \
	    fi; \
	    continue; \
	  fi; \
	  fields=$$(awk -F '\t' '{ n = NF; for (i = 1; i <= NF; i++) if ($$i == "") n = 0; print n }' <<< "$$row"); \
	  if [ "$$fields" != 4 ]; then \
	    echo "tags: $$where: expected four tab-separated fields, none empty, read '$$row'"; \
	    failed="$$failed line-$$number"; continue; \
	  fi; \
	  IFS=$$'\t' read -r tag commit release message <<< "$$row"; \
	  if ! git check-ref-format "refs/tags/$$tag" || ! [[ $$commit =~ ^[0-9a-f]{40}$$ ]]; then \
	    echo "tags: $$where: '$$tag' is not a tag name or '$$commit' is not a full commit hash"; \
	    failed="$$failed line-$$number"; continue; \
	  fi; \
	  if ! git cat-file -e "$$commit^{commit}" 2> /dev/null; then \
	    echo "tags: $$tag: commit $$commit of release $$release is not in this clone"; \
	    failed="$$failed $$tag"; continue; \
	  fi; \
	  current=$$(git rev-parse -q --verify "refs/tags/$$tag^{commit}"); \
	  if [ -z "$$current" ]; then \
	    if git tag -a "$$tag" "$$commit" -m "$$message"; then \
	      echo "tags: $$tag set on $$commit (release $$release)"; made=$$((made + 1)); \
	    else \
	      echo "tags: $$tag: could not be set"; failed="$$failed $$tag"; \
	    fi; \
	  elif [ "$$current" = "$$commit" ]; then \
	    kept=$$((kept + 1)); \
	  else \
	    echo "tags: $$tag points at $$current, but $(RELEASE_TABLE) gives $$commit for release $$release"; \
	    failed="$$failed $$tag"; \
	  fi; \
	done < $(RELEASE_TABLE); \
	if [ $$number -lt 2 ]; then echo "tags: $(RELEASE_TABLE) lists no release"; exit 1; fi; \
	echo "tags: $$made set, $$kept already in place"; \
	if [ -n "$$failed" ]; then echo "tags: failed:$$failed"; exit 1; fi
