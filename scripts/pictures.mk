ifndef ECO1_LEVELS

# the run records' pictures: the flow's own at 0.05 um a pixel are several MB each, so they are
# cut down to 800 pixels across (1,200 for the top) in 64 colours, without the date chunks so
# that the same layout gives the same file
PICTURES := runs/pictures
PICTURE_COLOURS := 64

.PHONY: pictures
pictures: $(PICTURES)/chan_place.png $(PICTURES)/chan_final.png $(PICTURES)/top_final.png $(PICTURES)/chan_eco1.png \
  $(PICTURES)/chan_1200.png $(PICTURES)/top_1200.png $(PICTURES)/chan_lp.png $(PICTURES)/top_lp.png \
  $(PICTURES)/chan_eco2.png $(PICTURES)/top_eco2.png $(PICTURES)/chan_eco2_region.png $(PICTURES)/top_eco3.png \
  $(PICTURES)/top_eco3_region.png

define picture_copy
$(PICTURES)/$(1).png: $(2)
	convert $(2) -resize $(3)x -colors $(PICTURE_COLOURS) -define png:exclude-chunks=date,time $$@
endef

$(eval $(call picture_copy,chan_place,$(CHAN)/reports/2_place.png,800))
$(eval $(call picture_copy,chan_final,$(CHAN)/reports/6_final.png,800))
$(eval $(call picture_copy,top_final,$(TOP)/reports/6_final.png,1200))
$(eval $(call picture_copy,chan_eco1,$(ECO1_CHAN)/reports/6_final.png,800))
$(eval $(call picture_copy,chan_1200,$(G1200)/chan/reports/6_final.png,800))
$(eval $(call picture_copy,top_1200,$(G1200)/top/reports/6_final.png,1200))
$(eval $(call picture_copy,chan_lp,$(LP)/chan/reports/6_final.png,800))
$(eval $(call picture_copy,top_lp,$(LP)/top/reports/6_final.png,1200))
$(eval $(call picture_copy,chan_eco2,$(ECO2_CHAN)/reports/6_final.png,800))
$(eval $(call picture_copy,top_eco2,$(ECO2_TOP)/reports/6_final.png,1200))
$(eval $(call picture_copy,chan_eco2_region,$(ECO2_CHAN)/reports/eco2_region.png,1200))
$(eval $(call picture_copy,top_eco3,$(ECO3_TOP)/reports/6_final.png,1200))
$(eval $(call picture_copy,top_eco3_region,$(ECO3_TOP)/reports/eco3_region.png,1200))

endif
