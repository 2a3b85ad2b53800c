.PHONY: fourstate fourstate-slang

fourstate:
	./run.sh

fourstate-slang:
	FRONT_END=slang ./run.sh
