# Reference model and test cases

.PHONY: cases pair-cases model-test

# regenerate every case folder
cases:
	python3 -B model/make_cases.py
	python3 -B model/make_pair_cases.py

# regenerate the partition cases, which read the top-level cases they share
pair-cases:
	python3 -B model/make_pair_cases.py

# check the model and the case files
model-test:
	python3 -B -m pytest -q -p no:cacheprovider model
	python3 -B model/make_pair_cases.py --check

# check the model and the cases of a later release, in its patched copy
.PHONY: model-test-release
model-test-release: $(RELEASE_ROOT)/$(RELEASE)/design.json
	cd $(call release_tree,$(RELEASE)) && python3 -B -m pytest -q -p no:cacheprovider model && \
	  python3 -B model/make_pair_cases.py --check
