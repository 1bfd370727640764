include model.mk

.DEFAULT_GOAL := model
